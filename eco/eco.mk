# ECO revisions: patched copies of the sources

# Each revision is a copy of rtl/, tb/, tests/, model/ and design.json in build/eco/REVISION with the ECO
# patches applied in order, so rtl/ stays the frozen design. The copy's design.json and rtl/files.f name their
# files from the project's root, where the sign-off command and the synthesis read them. A new copy replaces
# only these, and leaves the revision's layout and sign-off folders beside them alone.
ECO_ROOT ?= build/eco
ECO_COPIED := rtl tb tests model design.json
eco_patches_margin := eco/margin/margin.patch
eco_patches_b0 := eco/margin/margin.patch eco/rotate/rotate.patch
eco_patches_a1 := eco/a1/rtl.patch eco/a1/bench.patch
eco_inputs := $(shell find rtl tb tests model -type f) design.json

.PHONY: eco-sources eco-bench eco-mutants-a1

eco-sources: $(ECO_ROOT)/margin/design.json $(ECO_ROOT)/b0/design.json $(ECO_ROOT)/a1/design.json

define eco_copy
$(ECO_ROOT)/$(1)/design.json: $(eco_inputs) $(eco_patches_$(1)) eco/eco.mk
	@rm -rf $(addprefix $(ECO_ROOT)/$(1)/,$(ECO_COPIED))
	@mkdir -p $(ECO_ROOT)/$(1)
	cp -r $(ECO_COPIED) $(ECO_ROOT)/$(1)/
	for patch in $(eco_patches_$(1)); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_ROOT)/$(1) < $$$$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\|tests\|model\)/#"$(ECO_ROOT)/$(1)/\1/#' $(ECO_ROOT)/$(1)/design.json
	sed -i 's#^rtl/#$(ECO_ROOT)/$(1)/rtl/#' $(ECO_ROOT)/$(1)/rtl/files.f
endef
$(foreach revision,margin b0 a1,$(eval $(call eco_copy,$(revision))))

# Bench of each revision, as the sign-off command runs it
eco-bench: eco-sources
	signoff run signoff/wpe_margin.toml --only lock,design,bench --out $(ECO_ROOT)/margin/signoff
	signoff run signoff/wpe_b0.toml --only lock,design,bench --out $(ECO_ROOT)/b0/signoff

# Mutants of A1's patch, each against A1's directed tests (eco/a1/mutants.txt)
eco-mutants-a1: $(ECO_ROOT)/a1/design.json
	python3 scripts/eco_mutants.py a1 --copy $(ECO_ROOT)/a1 --work $(ECO_ROOT)/a1/mutants
