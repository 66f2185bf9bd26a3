# Murphi models, run outside CI
# The two checks run one after the other, because each takes two threads.
MODEL_BUILD ?= build/model

.PHONY: model
model:
	sh model/run.sh messages $(MODEL_BUILD)
	sh model/run.sh pipeline $(MODEL_BUILD)
