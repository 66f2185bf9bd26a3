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

# Hand-off views of the frozen design and of its kit-update ECO
# The top's views take the partition's view of their own corner. The level's ADDITIONAL_LIBS, which
# do-abstract adds at every corner, names the slow view alone.
handoff_libs = ABSTRACT_LIBS_SS='$$(WC_NLDM_LIB_FILES) $(1)/tag_bank_SS.lib' \
	ABSTRACT_LIBS_TT='$$(TC_NLDM_LIB_FILES) $(1)/tag_bank_TT.lib' \
	ABSTRACT_LIBS_FF='$$(BC_NLDM_LIB_FILES) $(1)/tag_bank_FF.lib'

.PHONY: handoff
handoff: aphidel_hs-final tag_bank-final aphidel_hs-eco-check tag_bank-eco-abstract
	$(call orfs,aphidel_hs) do-abstract ABSTRACT_STAGE=6_final $(call handoff_libs,$(CURDIR)/build/tag_bank/abstract)
	$(call eco_orfs,aphidel_hs) do-abstract ABSTRACT_STAGE=6_final \
		$(call handoff_libs,$(CURDIR)/$(ECO_PARTITION_VIEWS))
	scripts/handoff.sh

# Protocol models, run outside CI
-include model/model.mk

