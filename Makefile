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

# Kit update: its files (make kit-update), the estimate on the final databases, and the ECO stages
# of both levels on frozen copies of their final databases (doc/kit_update.rst)
-include eco/rules.mk
-include eco/eco.mk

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

