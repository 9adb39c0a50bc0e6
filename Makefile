# -----------------------------------------------------------------------------
# Makefile : demodulator flow, checks and tests
# -----------------------------------------------------------------------------
# Each stage keeps a digest of its inputs' content, rewritten only when the
# digest differs, so that a stage reruns on changed content and not on a date.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

REV         ?= a0
BUILD       ?= build/$(REV)
FB_UNITS    ?= 1
DESIGN_JSON ?= design.json
SIGNOFF_OUT ?= build/signoff
OPENROAD    := openroad -no_init -exit
LOGS        := $(BUILD)/logs
RTL         := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

export BUILD_DIR := $(BUILD)
export FB_UNITS
export DESIGN_JSON
export TMPDIR    := /tmp

VIEWS       := flow/settings.tcl flow/views.tcl flow/constraints/func.sdc
SYNTH_IN    := $(DESIGN_JSON) $(RTL) flow/synth.tcl flow/settings.tcl
FLOOR_IN    := $(BUILD)/1_synth.v flow/floorplan.tcl flow/spares.tcl $(VIEWS)
PLACE_IN    := $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl \
               flow/ties.tcl flow/read_bus.tcl $(VIEWS)
MODES       := func shift

digest = mkdir -p $(LOGS) && { sha256sum $(1); echo "FB_UNITS=$(FB_UNITS)"; } | sha256sum > $@.new && \
         if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all synth floorplan place picture cts route finish views count model-test bench test ci \
        check-targets check-spares check-constraints early clean FORCE

all: place

# =============================================================================
# Stages
# =============================================================================
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
picture: $(BUILD)/3_place.png

$(BUILD)/.synth.digest: FORCE
	@$(call digest,$(SYNTH_IN))
$(BUILD)/.floorplan.digest: $(BUILD)/1_synth.v FORCE
	@$(call digest,$(FLOOR_IN))
$(BUILD)/.place.digest: $(BUILD)/2_floorplan.odb FORCE
	@$(call digest,$(PLACE_IN))

$(BUILD)/1_synth.v: $(BUILD)/.synth.digest
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ .*cells$$" $(BUILD)/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/.floorplan.digest
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@cat $(BUILD)/floorplan_area.txt
	ODB=$@ $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/2_spares.log 2>&1 || { tail -12 $(LOGS)/2_spares.log; exit 1; }
	@tail -8 $(LOGS)/2_spares.log

$(BUILD)/3_place.odb: $(BUILD)/.place.digest
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@cat $(BUILD)/reports/3_place_summary.txt

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	ODB=$< MAP=$(BUILD)/reports/3_place_map.txt $(OPENROAD) flow/picture.tcl > $(LOGS)/3_picture.log 2>&1
	klayout -zz -rd map_path=$(BUILD)/reports/3_place_map.txt -rd png_path=$@ -r flow/picture.py >> $(LOGS)/3_picture.log 2>&1

cts route finish views:
	@echo "make $@: the $@ stage is not written yet; the flow ends at placement"; exit 1

# =============================================================================
# Counts
# =============================================================================
# Cells are counted without the buffers that ABC inserts, which the floorplan
# removes.
count:
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)/count_fb1 FB_UNITS=1
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)/count_fb2 FB_UNITS=2
	@for units in 1 2; do \
	    awk -v units=$$units '/^ +[0-9]+ .* cells$$/ { total = $$1; area = $$2 } \
	        /sg13g2_buf_/ { buffers += $$1; buffer_area += $$2 } \
	        /RM_IHPSG13/ { macros += $$1; macro_area += $$2 } \
	        END { printf "FB_UNITS=%d  %d cells without %d ABC buffers, %d macros, cell area %.0f um2\n", \
	              units, total - buffers - macros, buffers, macros, area - buffer_area - macro_area }' \
	        $(BUILD)/count_fb$$units/synth_stat.txt; \
	done

# =============================================================================
# Checks
# =============================================================================
check-targets: $(BUILD)/3_place.odb
	ODB=$< $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(LOGS)/check_targets.log | grep -v "^\[INFO ODB"

check-spares: $(BUILD)/3_place.odb
	ODB=$< $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log | grep -v "^\[INFO ODB"

check-constraints: $(BUILD)/3_place.odb
	status=0; \
	for mode in $(MODES); do \
	    ODB=$< SDC=flow/constraints/$$mode.sdc $(OPENROAD) scripts/check_constraints.tcl 2>&1 \
	        | tee $(LOGS)/check_constraints_$$mode.log | grep -v "^\[INFO ODB" || status=1; \
	done; \
	exit $$status

early: $(BUILD)/3_place.odb
	signoff run signoff/demod.toml --early $< --out $(SIGNOFF_OUT)/early

# Every check runs, and the target fails if any of them failed.
ci: place
	$(MAKE) --no-print-directory -k check-targets check-spares check-constraints early

# =============================================================================
# Tests
# =============================================================================
model-test:
	python3 -m pytest model -q

bench:
	signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

test:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory ci

clean:
	rm -rf $(BUILD)
