# Aphidel-HS build

.PHONY: all
all: tag_bank-abstract

include flow/common/stages.mk
PROJECT_DIR := $(CURDIR)

-include flow/tag_bank/rules.mk

# Flow check for CI
# tag_bank through global placement, then fail on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
.PHONY: ci-flow
ci-flow: tag_bank-global-place
	$(call orfs,tag_bank) do-flow-check

-include flow/aphidel_hs/rules.mk

# Checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Every level to GDS, then the sign-off command and the own checks, outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Hand-off views, from the final databases of both levels
.PHONY: handoff
handoff: aphidel_hs-final tag_bank-final
	$(call orfs,aphidel_hs) do-abstract ABSTRACT_STAGE=6_final
	scripts/handoff.sh

# Protocol models, run outside CI
-include model/model.mk

