# Murphi models, run outside CI
# The checks run one after the other, because each takes two threads.
MODEL_BUILD ?= build/model
BYPASS_ERROR = pending-write bypass is never selected for a lookup

.PHONY: model
model:
	sh model/run.sh messages $(MODEL_BUILD)
	sh model/run.sh pipeline $(MODEL_BUILD)
	MODEL_EXPECT="$(BYPASS_ERROR)" sh model/run.sh pipeline $(MODEL_BUILD) pipeline_window3 WINDOW_END=3
	MODEL_EXPECT="$(BYPASS_ERROR)" sh model/run.sh pipeline $(MODEL_BUILD) pipeline_window4 \
	  SET_COUNT=2 COMMAND_CREDITS=3 ENTRY_COUNT=4 WINDOW_END=4
