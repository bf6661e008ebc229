A1_SOURCE_DIR := build/a1/src
A1_RECORD_DIR := $(A1_SOURCE_DIR)/inputs
A1_RTL_PATCH ?= eco/rtl.patch
A1_TB_PATCH ?= $(wildcard eco/tb.patch)
A1_INPUTS := $(sort $(wildcard rtl/* tb/*)) $(A1_RTL_PATCH) $(A1_TB_PATCH) eco/eco.mk
A1_PATCH = patch -d $(A1_SOURCE_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch

# The copy is made again only when an input differs in content from the copy of it kept with the
# last build. Make compares the two texts itself, so the dates of the inputs do not matter. Note
# that $(file) drops one final newline, so a change to that alone is not seen.
a1_differs = $(subst |$(file <$(1))|,,|$(file <$(2))|)$(subst |$(file <$(2))|,,|$(file <$(1))|)
A1_RECORDED := $(patsubst $(A1_RECORD_DIR)/%,%,$(wildcard $(A1_RECORD_DIR)/*/*))
A1_CHANGED := $(strip \
  $(filter-out $(A1_RECORDED),$(A1_INPUTS)) \
  $(filter-out $(A1_INPUTS),$(A1_RECORDED)) \
  $(foreach path,$(filter $(A1_RECORDED),$(A1_INPUTS)),$(if $(call a1_differs,$(path),$(A1_RECORD_DIR)/$(path)),$(path))))

.PHONY: a1-sources a1-inputs-changed

a1-sources: $(A1_SOURCE_DIR)/rtl

$(A1_SOURCE_DIR)/rtl: $(if $(A1_CHANGED),a1-inputs-changed)
	rm -rf $(A1_SOURCE_DIR)
	mkdir -p $(A1_SOURCE_DIR)
	cp -r rtl tb $(A1_SOURCE_DIR)
	$(A1_PATCH) < $(A1_RTL_PATCH)
	$(if $(A1_TB_PATCH),$(A1_PATCH) < $(A1_TB_PATCH))
	mkdir -p $(A1_RECORD_DIR)
	cp --parents $(A1_INPUTS) $(A1_RECORD_DIR)
