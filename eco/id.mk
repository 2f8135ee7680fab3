ID_BUILD ?= build/id
# A speed grade or derivative sets its own layout revision in the ID value (the patches carry release 1.3's 0x13)
# and the class count of the copy's top level; a grade also its clk period in ps. Left empty, the copy is the
# patches' alone, as the planted faults of the ID logic need.
ID_REVISION ?=
ID_CLOCK_PS ?=
ID_SRC := $(ID_BUILD)/src
ID_PATCHES := $(sort $(wildcard eco/id/*.patch))
ID_FROZEN := design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v model/*.py))
NUM_CLASSES ?= 4
SIGNOFF_CORES ?= 4

.PHONY: id_src id_synth id_model_test id_function FORCE

# patched copy of the frozen sources
id_src: $(ID_SRC)/design.json

$(ID_BUILD)/src.hash: FORCE
	@mkdir -p $(dir $@)
	@{ echo '$(NUM_CLASSES) $(ID_REVISION) $(ID_CLOCK_PS) $(ID_PATCHES) $(ID_FROZEN)'; \
	  cat eco/id.mk eco/id/design_json.py eco/id/revision.py $(ID_PATCHES) $(ID_FROZEN); } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patches must apply exactly (no fuzz), so a frozen source that moved under a patch stops the build.
$(ID_SRC)/design.json: $(ID_BUILD)/src.hash
	rm -rf $(ID_SRC) $(ID_SRC).new
	mkdir -p $(ID_SRC).new
	cp --parents $(ID_FROZEN) $(ID_SRC).new
	for patch in $(ID_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ID_SRC).new < $$patch || exit 1; \
	done
	$(if $(ID_REVISION),python3 eco/id/revision.py $(ID_SRC).new $(ID_REVISION) $(NUM_CLASSES))
	python3 $(ID_SRC).new/model/make_cases.py --classes $(NUM_CLASSES) --out $(ID_SRC).new/tests/cases \
		> $(ID_BUILD)/make_cases.log
	python3 eco/id/design_json.py design.json $(ID_SRC) $(ID_CLOCK_PS) > $(ID_SRC).new/design.json
	mv $(ID_SRC).new $(ID_SRC)

# synthesis of the copy, with the frozen design's script and settings
id_synth: id_src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ID_BUILD)/synth DESIGN_JSON=$(ID_SRC)/design.json synth

id_model_test: id_src
	python3 $(ID_SRC)/model/test_model.py

# bench, mutants and coverage on the patched RTL
id_function: id_src
	signoff run signoff/pewter_vd_id.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/id_function
