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
SIGNOFF_FLAGS ?=
# Sets that OpenROAD keys by address may be walked in another order in each
# run, so the tool runs with address-space randomisation off, and two builds
# of one commit are compared by their stage digests (compare-digests).
NO_ASLR     := $(shell setarch $$(uname -m) -R true 2>/dev/null && echo setarch $$(uname -m) -R)
OPENROAD    := $(NO_ASLR) openroad -no_init -exit
ifeq ($(NO_ASLR),)
$(warning setarch -R is refused on this host, so OpenROAD runs with address-space randomisation on)
endif
LOGS        := $(BUILD)/logs
RTL         := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

export BUILD_DIR := $(BUILD)
# The rev A1 ECO times its candidate in sessions of its own.
export OPENROAD_COMMAND := $(OPENROAD)
export FB_UNITS
export DESIGN_JSON
export TMPDIR    := /tmp

VIEWS       := flow/settings.tcl flow/views.tcl flow/constraints/func.sdc
SYNTH_IN    := $(DESIGN_JSON) $(RTL) flow/synth.tcl flow/settings.tcl
FLOOR_IN    := $(BUILD)/1_synth.v flow/floorplan.tcl flow/spares.tcl $(VIEWS)
PLACE_IN    := $(BUILD)/2_floorplan.odb flow/place.tcl flow/mirror.tcl flow/scan_replace.tcl flow/scan_stitch.tcl \
               flow/ties.tcl flow/read_bus.tcl $(VIEWS)
CORNERS     := flow/settings.tcl flow/corners.tcl flow/clock_report.tcl flow/constraints/func.sdc
# The own clk_core tree (trunk from the west pin, H-tree, gated H-trees) is
# taken with CTS_TCL = flow/cts_own.tcl; the stock tree stays the default
# until the own tree has been through a routed run.
CTS_TCL     ?= flow/cts.tcl
CTS_IN      := $(BUILD)/3_place.odb $(CTS_TCL) flow/mirror.tcl flow/fences.tcl $(if $(filter flow/cts_own.tcl,$(CTS_TCL)),flow/clock_tree.tcl) $(CORNERS)
ROUTE_IN    := $(BUILD)/4_cts.odb flow/route.tcl $(CORNERS)
DETAIL_IN   := $(BUILD)/5_1_global_route.odb flow/detail_route.tcl $(CORNERS)
EXTRACT_IN  := $(BUILD)/5_2_detail_route.odb flow/extract.tcl flow/parasitics.tcl $(CORNERS)
POST_IN     := $(BUILD)/5_2_detail_route.odb $(BUILD)/5_3_extracted_slow.spef $(BUILD)/5_3_extracted_fast.spef \
               flow/post_route.tcl flow/round_procs.tcl flow/hold_mend.tcl flow/memories.tcl flow/parasitics.tcl $(CORNERS)
REPAIR_IN   := $(BUILD)/5_route.odb $(BUILD)/5_route_slow.spef $(BUILD)/5_route_fast.spef \
               flow/repair_round.tcl flow/round_procs.tcl flow/hold_mend.tcl flow/memories.tcl flow/parasitics.tcl $(CORNERS)
CLOSING_IN  := $(BUILD)/5_4_repair.odb $(BUILD)/5_4_repair_slow.spef $(BUILD)/5_4_repair_fast.spef \
               flow/closing_round.tcl flow/round_procs.tcl flow/hold_mend.tcl flow/memories.tcl flow/parasitics.tcl $(CORNERS)
SETUP_ECO_IN := $(BUILD)/5_5_closing.odb $(BUILD)/5_5_closing_slow.spef $(BUILD)/5_5_closing_fast.spef \
               flow/setup_eco.tcl flow/fanout_mend.tcl flow/round_procs.tcl flow/hold_mend.tcl flow/memories.tcl flow/parasitics.tcl $(CORNERS)
# Rev A0 is finished from the setup ECO on the closing round that follows
# the two repair rounds after detailed routing (ROUTED = 5_5_closing or
# 5_4_repair skips the later ones). Rev A1 is finished by the ECO on the
# rev A0 database, not routed itself.
ROUTED      ?= 5_6_eco
export ROUTED
ifeq ($(REV),a1)
FINISH_FROM := build/a0/6_final.odb
FINISH_TCL  := flow/eco.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/corner_views.tcl flow/views.tcl
else
FINISH_FROM := $(BUILD)/$(ROUTED).odb
FINISH_TCL  := flow/finish.tcl
endif
FINISH_IN   := $(FINISH_FROM) $(FINISH_TCL) flow/gds.py $(CORNERS)
KLAYOUT     := klayout -zz
MODES       := func shift

# Each stage also writes a digest of its outputs' content, which carries no
# date, so that two builds of one commit can be compared stage by stage.
outputs = scripts/stage_digest.sh $(BUILD)/reports/$(1).digest $(2)

digest = mkdir -p $(LOGS) && { sha256sum $(1); echo "FB_UNITS=$(FB_UNITS)"; } | sha256sum > $@.new && \
         if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all synth floorplan place picture cts route extract post-route repair-round closing-round setup-eco finish route-picture views signoff signoff-a0 signoff-a1 count compare-digests \
        model-test bench test ci check-targets check-spares check-constraints early clean FORCE \
        a1-sources a1-synth a1-bench eco a1-xor a1-xor-negative a1-spares

all: place

# =============================================================================
# Stages
# =============================================================================
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
picture: $(BUILD)/3_place.png
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_detail_route.odb
extract: $(BUILD)/5_3_extracted_slow.spef
post-route: $(BUILD)/5_route.odb
repair-round: $(BUILD)/5_4_repair.odb
closing-round: $(BUILD)/5_5_closing.odb
setup-eco: $(BUILD)/5_6_eco.odb
finish: $(BUILD)/6_final.gds
route-picture: $(BUILD)/6_final.png

$(BUILD)/.synth.digest: FORCE
	@$(call digest,$(SYNTH_IN))
$(BUILD)/.floorplan.digest: $(BUILD)/1_synth.v FORCE
	@$(call digest,$(FLOOR_IN))
$(BUILD)/.place.digest: $(BUILD)/2_floorplan.odb FORCE
	@$(call digest,$(PLACE_IN))
$(BUILD)/.cts.digest: $(BUILD)/3_place.odb FORCE
	@$(call digest,$(CTS_IN))
$(BUILD)/.route.digest: $(BUILD)/4_cts.odb FORCE
	@$(call digest,$(ROUTE_IN))
$(BUILD)/.detail.digest: $(BUILD)/5_1_global_route.odb FORCE
	@$(call digest,$(DETAIL_IN))
$(BUILD)/.extract.digest: $(BUILD)/5_2_detail_route.odb FORCE
	@$(call digest,$(EXTRACT_IN))
$(BUILD)/.post.digest: $(BUILD)/5_3_extracted_slow.spef FORCE
	@$(call digest,$(POST_IN))
$(BUILD)/.repair.digest: $(BUILD)/5_route.odb FORCE
	@$(call digest,$(REPAIR_IN))
$(BUILD)/.closing.digest: $(BUILD)/5_4_repair.odb FORCE
	@$(call digest,$(CLOSING_IN))
$(BUILD)/.setup_eco.digest: $(BUILD)/5_5_closing.odb FORCE
	@$(call digest,$(SETUP_ECO_IN))
$(BUILD)/.finish.digest: $(FINISH_FROM) FORCE
	@$(call digest,$(FINISH_IN))

$(BUILD)/1_synth.v: $(BUILD)/.synth.digest
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ .*cells$$" $(BUILD)/synth_stat.txt
	@$(call outputs,1_synth,$@)

$(BUILD)/2_floorplan.odb: $(BUILD)/.floorplan.digest
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@cat $(BUILD)/floorplan_area.txt
	ODB=$@ $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/2_spares.log 2>&1 || { tail -12 $(LOGS)/2_spares.log; exit 1; }
	@tail -8 $(LOGS)/2_spares.log
	@$(call outputs,2_floorplan,$@)

$(BUILD)/3_place.odb: $(BUILD)/.place.digest
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@cat $(BUILD)/reports/3_place_summary.txt
	@$(call outputs,3_place,$(BUILD)/3_1_place_repaired.odb $@)

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	ODB=$< MAP=$(BUILD)/reports/3_place_map.txt $(OPENROAD) flow/picture.tcl > $(LOGS)/3_picture.log 2>&1
	klayout -zz -rd map_path=$(BUILD)/reports/3_place_map.txt -rd png_path=$@ -r flow/picture.py >> $(LOGS)/3_picture.log 2>&1

$(BUILD)/4_cts.odb: $(BUILD)/.cts.digest
	$(OPENROAD) $(CTS_TCL) > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@cat $(BUILD)/reports/4_cts_summary.txt
	@$(call outputs,4_cts,$@)

$(BUILD)/5_1_global_route.odb: $(BUILD)/.route.digest
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_1_route.log 2>&1 || { tail -20 $(LOGS)/5_1_route.log; exit 1; }
	@cat $(BUILD)/reports/5_2_repaired_summary.txt
	@$(call outputs,5_1_global_route,$@)

$(BUILD)/5_2_detail_route.odb: $(BUILD)/.detail.digest
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/5_2_detail_route.log 2>&1 || { tail -20 $(LOGS)/5_2_detail_route.log; exit 1; }
	@grep "Number of violations" $(LOGS)/5_2_detail_route.log | tail -1
	@$(call outputs,5_2_detail_route,$@)

# One session writes the SPEF of both corners.
$(BUILD)/5_3_extracted_slow.spef: $(BUILD)/.extract.digest
	$(OPENROAD) flow/extract.tcl > $(LOGS)/5_3_extract.log 2>&1 || { tail -20 $(LOGS)/5_3_extract.log; exit 1; }
	@cat $(BUILD)/reports/5_3_extracted_summary.txt
	@$(call outputs,5_3_extracted,$@ $(BUILD)/5_3_extracted_fast.spef)

$(BUILD)/5_route.odb: $(BUILD)/.post.digest
	$(OPENROAD) flow/post_route.tcl > $(LOGS)/5_3_post_route.log 2>&1 || { tail -20 $(LOGS)/5_3_post_route.log; exit 1; }
	@cat $(BUILD)/reports/5_route_summary.txt
	@grep "^nets to reroute\|^nets routed again\|^antenna rounds\|^markers" $(LOGS)/5_3_post_route.log | tail -4
	@$(call outputs,5_route,$@ $(BUILD)/5_route.def $(BUILD)/5_route_slow.spef $(BUILD)/5_route_fast.spef)

$(BUILD)/5_4_repair.odb: $(BUILD)/.repair.digest
	$(OPENROAD) flow/repair_round.tcl > $(LOGS)/5_4_repair.log 2>&1 || { tail -20 $(LOGS)/5_4_repair.log; exit 1; }
	@cat $(BUILD)/reports/5_4_repair_summary.txt
	@grep "^clock sinks\|^nets to reroute\|^nets routed again\|^antenna rounds\|^markers" $(LOGS)/5_4_repair.log | tail -7
	@$(call outputs,5_4_repair,$@ $(BUILD)/5_4_repair.def $(BUILD)/5_4_repair_slow.spef $(BUILD)/5_4_repair_fast.spef)

$(BUILD)/5_5_closing.odb: $(BUILD)/.closing.digest
	$(OPENROAD) flow/closing_round.tcl > $(LOGS)/5_5_closing.log 2>&1 || { tail -20 $(LOGS)/5_5_closing.log; exit 1; }
	@cat $(BUILD)/reports/5_5_closing_summary.txt
	@grep "^port registers\|^nets to reroute\|^nets routed again\|^antenna rounds\|^markers" $(LOGS)/5_5_closing.log | tail -5
	@grep -c VIOLATED $(BUILD)/reports/5_5_closing_electrical.rpt | sed 's/^/electrical violators: /' || true
	@$(call outputs,5_5_closing,$@ $(BUILD)/5_5_closing.def $(BUILD)/5_5_closing_slow.spef $(BUILD)/5_5_closing_fast.spef)

# The setup ECO runs in rounds, each on the one before, until a round's own
# extraction meets the stage's targets or three rounds have run; the last
# round's results become 5_6_eco.
$(BUILD)/5_6_eco.odb: $(BUILD)/.setup_eco.digest
	in=5_5_closing; \
	for round in 1 2 3; do \
	    out=5_6_eco_r$$round; \
	    ECO_IN=$$in ECO_OUT=$$out $(OPENROAD) flow/setup_eco.tcl > $(LOGS)/$$out.log 2>&1 || { tail -20 $(LOGS)/$$out.log; exit 1; }; \
	    grep "^extracted before\|^fanout mend\|^cells added\|^nets to reroute\|^nets routed again\|^antenna rounds\|^markers\|^extracted after" $(LOGS)/$$out.log; \
	    in=$$out; \
	    verdict=$$(cat $(BUILD)/reports/$${out}_verdict.txt); \
	    case $$verdict in met) break ;; short) ;; *) echo "setup ECO: no verdict from round $$round"; exit 1 ;; esac; \
	done; \
	for file in .odb .def _slow.spef _fast.spef _summary.txt _electrical.rpt; do \
	    dir=$(BUILD); case $$file in _*.txt|_*.rpt) dir=$(BUILD)/reports ;; esac; \
	    cp $$dir/$$in$$file $$dir/5_6_eco$$file; \
	done
	@cat $(BUILD)/reports/5_6_eco_summary.txt
	@grep -c VIOLATED $(BUILD)/reports/5_6_eco_electrical.rpt | sed 's/^/electrical violators: /' || true
	@$(call outputs,5_6_eco,$@ $(BUILD)/5_6_eco.def $(BUILD)/5_6_eco_slow.spef $(BUILD)/5_6_eco_fast.spef)

# The final database, DEF and netlist come with the GDS.
$(BUILD)/6_final.gds: $(BUILD)/.finish.digest
	$(OPENROAD) $(firstword $(FINISH_TCL)) > $(LOGS)/6_finish.log 2>&1 \
	    || { tail -20 $(LOGS)/6_finish.log; exit 1; }
	$(KLAYOUT) -rd def_path=$(BUILD)/6_final.def -rd gds_path=$@ -rd top=demod -r flow/gds.py \
	    > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_gds.log
	@$(call outputs,6_final,$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v)

$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/layout_picture.py
	$(KLAYOUT) -rd gds_path=$< -rd png_path=$@ -r flow/layout_picture.py > $(LOGS)/6_picture.log 2>&1

# Hand-off views: abstract LEF, netlist, Liberty and SPEF at each corner and
# the SDC by mode, beside the GDS. Each corner's session extracts the SPEF
# that its Liberty is written on, with sign-off's parasitics for that corner.
VIEWS_IN    := $(BUILD)/6_final.gds flow/handoff.tcl flow/corner_views.tcl flow/settings.tcl flow/constraints/func.sdc flow/constraints/shift.sdc

views: $(BUILD)/views/demod_fast.lib

$(BUILD)/.views.digest: $(BUILD)/6_final.gds FORCE
	@$(call digest,$(VIEWS_IN))

$(BUILD)/views/demod_slow.lib: $(BUILD)/.views.digest
	CORNER=slow $(OPENROAD) flow/handoff.tcl > $(LOGS)/7_views_slow.log 2>&1 || { tail -20 $(LOGS)/7_views_slow.log; exit 1; }
$(BUILD)/views/demod_typ.lib: $(BUILD)/views/demod_slow.lib
	CORNER=typ $(OPENROAD) flow/handoff.tcl > $(LOGS)/7_views_typ.log 2>&1 || { tail -20 $(LOGS)/7_views_typ.log; exit 1; }
$(BUILD)/views/demod_fast.lib: $(BUILD)/views/demod_typ.lib
	CORNER=fast $(OPENROAD) flow/handoff.tcl > $(LOGS)/7_views_fast.log 2>&1 || { tail -20 $(LOGS)/7_views_fast.log; exit 1; }
	cp $(BUILD)/6_final.gds $(BUILD)/views/demod.gds
	@ls $(BUILD)/views

# =============================================================================
# Sign-off
# =============================================================================
# Both revisions, each with its sign-off run, views and own checks. The own
# checks run on the final netlist and database even when a sign-off run
# fails, and the target fails if any step did. Rev A1's synthesis reads no
# rev A0 result, so it runs beside rev A0's flow (one core beside the flow's
# 14 threads). Rev A1's ECO needs the final rev A0 database, so the ECO and
# rev A1's sign-off run beside rev A0's sign-off, each sign-off with six jobs.
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) --no-print-directory -j 2 finish a1-synth
	status=0; \
	$(MAKE) --no-print-directory -j 2 --output-sync=target SIGNOFF_JOBS=6 signoff-a0 signoff-a1 || status=1; \
	exit $$status

signoff-a0: finish
	status=0; \
	signoff run signoff/demod.toml --out $(SIGNOFF_OUT)/demod-a0 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory -k own-checks SCAN_NETLIST=$(BUILD)/6_final.v FIGURES_ODB=$(BUILD)/6_final.odb || status=1; \
	exit $$status

# Rev A1 is built by the ECO on the rev A0 database, so it follows rev A0.
# Its views and checks read only the final database and netlist, so they run
# beside its sign-off run, which is waited for at the end.
signoff-a1: eco
	status=0; \
	signoff run signoff/demod_a1.toml --out $(SIGNOFF_OUT)/demod-a1 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) & run=$$!; \
	$(MAKE) --no-print-directory views REV=a1 || status=1; \
	$(MAKE) --no-print-directory a1-xor-negative || status=1; \
	$(MAKE) --no-print-directory -o a1-sources fifo-reset-a1 || status=1; \
	wait $$run || status=1; \
	exit $$status

# Two builds of one commit, stage by stage: OTHER names the other build/REV
# folder (make compare-digests OTHER=../other/build/a0).
compare-digests:
	@test -n "$(OTHER)" || { echo "compare-digests: set OTHER to the other build's folder"; exit 1; }
	scripts/compare_digests.sh $(BUILD) $(OTHER)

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

# =============================================================================
# Rev A1
# =============================================================================
# The patches in eco/ apply to a copy of the RTL and the testbench, so that
# rtl/ and tb/ go on building rev A0. eco/demod_a1.json names the copies.
A1_SOURCES  := build/a1/src

a1-sources:
	rm -rf $(A1_SOURCES)
	mkdir -p $(A1_SOURCES)
	cp -r rtl tb $(A1_SOURCES)/
	patch -p1 -s --no-backup-if-mismatch -d $(A1_SOURCES) < eco/a1_rtl.patch
	patch -p1 -s --no-backup-if-mismatch -d $(A1_SOURCES) < eco/a1_bench.patch

a1-bench: a1-sources
	signoff run signoff/demod_a1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/a1-bench

# The ECO maps the patch onto the spares of the rev A0 database that
# `make finish` leaves, and the patched RTL is synthesised for equivalence.
A1_BUILD    := build/a1

a1-synth: a1-sources
	$(MAKE) --no-print-directory synth REV=a1 DESIGN_JSON=eco/demod_a1.json

eco: a1-sources
	@test -f build/a0/6_final.odb || { echo "eco: no build/a0/6_final.odb, run make finish first"; exit 1; }
	$(MAKE) --no-print-directory synth finish REV=a1 DESIGN_JSON=eco/demod_a1.json
	$(MAKE) --no-print-directory a1-xor a1-spares

# Every layer below Metal1 of the rev A1 GDS against rev A0
a1-xor:
	@mkdir -p $(A1_BUILD)/reports
	$(PYTHON_EXE) scripts/gds_xor.py build/a0/6_final.gds $(A1_BUILD)/6_final.gds demod \
	    $(A1_BUILD)/reports/gds_xor.txt

# The XOR must fail on a copy of the rev A1 GDS with one cell moved.
a1-xor-negative:
	@mkdir -p $(A1_BUILD)/xor_negative
	$(PYTHON_EXE) tests/gds_move_cell.py $(A1_BUILD)/6_final.gds $(A1_BUILD)/xor_negative/moved.gds demod
	status=0; \
	$(PYTHON_EXE) scripts/gds_xor.py build/a0/6_final.gds $(A1_BUILD)/xor_negative/moved.gds demod \
	    > $(A1_BUILD)/xor_negative/xor.log 2>&1 || status=$$?; \
	grep "DIFFERS\|GDS XOR" $(A1_BUILD)/xor_negative/xor.log; \
	test $$status -eq 1 && grep -q "^GDS XOR FAIL" $(A1_BUILD)/xor_negative/xor.log \
	    || { echo "a1-xor-negative: the XOR did not fail on the moved cell"; exit 1; }
	@echo "a1-xor-negative: the XOR fails on the moved cell, as it must"

# The committed list of the spares that rev A1 uses
a1-spares:
	ODB=$(A1_BUILD)/6_final.odb LIST=eco/a1_spares.txt $(OPENROAD) scripts/spares_used.tcl \
	    > $(A1_BUILD)/logs/a1_spares.log 2>&1 || { tail -5 $(A1_BUILD)/logs/a1_spares.log; exit 1; }
	@tail -1 $(A1_BUILD)/logs/a1_spares.log

# =============================================================================
# Own checks
# =============================================================================
# These read the databases and netlists that exist and never rebuild them, so
# that a check does not start the flow.
OWNCHECK      ?= build/owncheck
KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_NETLIST  ?= $(OWNCHECK)/3_place.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt
FIGURES_ODB   ?= $(BUILD)/3_place.odb
FIGURES_SPEF  ?=
SRAM_LIBS     := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODELS   := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: own-checks scan-shift reset-x fifo-reset fifo-reset-a1 fifo-dead-times floorplan-figures correlate

own-checks:
	$(MAKE) --no-print-directory -k scan-shift reset-x fifo-reset floorplan-figures

$(OWNCHECK)/3_place.v: FORCE
	@mkdir -p $(OWNCHECK)
	ODB=$(BUILD)/3_place.odb NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(OWNCHECK)/write_netlist.log 2>&1 \
	    || { tail -5 $(OWNCHECK)/write_netlist.log; exit 1; }

# Cell models come from Liberty, which has no function for the clock gate, and
# the SRAMs stay empty since no chain passes through them. Verilator can't
# build an instance that shares its net's name, as the tie cells do, so those
# instances are renamed.
scan-shift: $(filter $(OWNCHECK)/%,$(SCAN_NETLIST))
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-shift: no chain list $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(OWNCHECK)/scan_shift
	awk '/^chain/ { if ($$2 !~ /^[0-9]+$$/ || $$4 !~ /^[0-9]+$$/ || $$5 != "flops") { print "unparsed: " $$0 > "/dev/stderr"; exit 1 } \
	    printf "+length%d=%d ", $$2, $$4 }' $(SCAN_CHAINS) > $(OWNCHECK)/scan_shift/lengths
	yosys -q -p "read_liberty -ignore_miss_func $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    write_verilog -noattr $(OWNCHECK)/scan_shift/cells.v; design -reset; \
	    read_liberty -lib $(SRAM_LIBS); write_verilog -noattr -blackboxes $(OWNCHECK)/scan_shift/macros.v"
	cp $(SCAN_NETLIST) $(OWNCHECK)/scan_shift/netlist.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	    --top-module scan_shift_tb -Mdir $(OWNCHECK)/scan_shift/obj -o scan_shift \
	    tests/scan_shift_tb.sv tests/sg13g2_slgcp_1.v $(OWNCHECK)/scan_shift/cells.v \
	    $(OWNCHECK)/scan_shift/macros.v $(OWNCHECK)/scan_shift/netlist.v \
	    > $(OWNCHECK)/scan_shift/build.log 2>&1 || { grep -m 10 %Error $(OWNCHECK)/scan_shift/build.log; exit 1; }
	$(OWNCHECK)/scan_shift/obj/scan_shift $$(cat $(OWNCHECK)/scan_shift/lengths) +verilator+rand+reset+2 +verilator+seed+1 2>&1 \
	    | tee $(OWNCHECK)/scan_shift/run.log | grep -v "^- "
	@grep -q "^SCAN PASS" $(OWNCHECK)/scan_shift/run.log

# Icarus can't take mf_bank's functions with unpacked array ports, so that
# module is simulated as Yosys translates it, at the width that demod gives it.
reset-x:
	@mkdir -p $(OWNCHECK)/reset_x
	width=$$(sed -n 's/^ *localparam int EVENT_WIDTH *= *\([0-9][0-9]*\);.*/\1/p' rtl/demod.sv); \
	test -n "$$width" || { echo "reset-x: no EVENT_WIDTH in rtl/demod.sv"; exit 1; }; \
	yosys -q -p "read_slang -G EVENT_WIDTH=$$width rtl/demod_tables_pkg.sv rtl/mf_bank.sv --top mf_bank; \
	    proc; opt_clean; write_verilog -noattr $(OWNCHECK)/reset_x/mf_bank.v"; \
	sed -i "s/^module mf_bank(/module mf_bank #(parameter EVENT_WIDTH = $$width) (/" $(OWNCHECK)/reset_x/mf_bank.v
	iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(OWNCHECK)/reset_x/reset_x.vvp tests/reset_x_tb.sv \
	    $(filter-out rtl/mf_bank.sv,$(RTL)) $(OWNCHECK)/reset_x/mf_bank.v $(SRAM_MODELS) \
	    -l $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -l $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    > $(OWNCHECK)/reset_x/build.log 2>&1 || { grep -m 10 error $(OWNCHECK)/reset_x/build.log; exit 1; }
	vvp -n $(OWNCHECK)/reset_x/reset_x.vvp 2>&1 | tee $(OWNCHECK)/reset_x/run.log
	@grep -q "^RESET X PASS" $(OWNCHECK)/reset_x/run.log

# The synchronizers are replaced by a model that resolves late at random, so
# that each seed passes the handshake and the pointers through other orders.
# Seed 23 meets a core reset pulse that sets write_hold again while the read
# side's acknowledge of the round before is still seen. The directed run
# plays that case with the synchronizers on time and then sweeps the second
# of two close core reset pulses, and every word written after the second
# release must reach the port exactly once. It then sweeps the second of two
# close decoder reset pulses under a continuous stream of words, and every
# word taken after the write side resumes must reach the port once and in
# order. With FIFO_RESET_SEEDS empty, only the directed run is made.
FIFO_RESET_SEEDS ?= 1 2 3 4 23

fifo-reset:
	@mkdir -p $(OWNCHECK)/fifo_reset
	iverilog -g2012 -s fifo_reset_tb -o $(OWNCHECK)/fifo_reset/fifo_reset.vvp tests/fifo_reset_tb.sv \
	    tests/sync_2ff_random.sv rtl/rst_sync.sv rtl/llr_fifo.sv
	status=0; \
	for seed in $(FIFO_RESET_SEEDS); do \
	    vvp -n $(OWNCHECK)/fifo_reset/fifo_reset.vvp +seed=$$seed > $(OWNCHECK)/fifo_reset/seed_$$seed.log 2>&1; \
	    echo "seed $$seed: $$(grep -E 'words,' $(OWNCHECK)/fifo_reset/seed_$$seed.log)"; \
	    grep -q "^FIFO RESET PASS" $(OWNCHECK)/fifo_reset/seed_$$seed.log || { grep -m 10 " ns\| word" $(OWNCHECK)/fifo_reset/seed_$$seed.log; status=1; }; \
	done; \
	log=$(OWNCHECK)/fifo_reset/directed.log; \
	timeout 120 vvp -n $(OWNCHECK)/fifo_reset/fifo_reset.vvp +directed +sync_on_time > $$log 2>&1 || status=1; \
	grep "^directed: \|^sweep: [0-9]\|^dec sweep: [0-9]\|^FIFO RESET" $$log || true; \
	for result in DIRECTED SWEEP "DEC SWEEP"; do \
	    grep -qx "FIFO RESET $$result PASS" $$log || { echo "directed: no FIFO RESET $$result PASS"; grep -m 10 "^ *[0-9][0-9]* \|sweep: first" $$log; status=1; }; \
	done; \
	exit $$status

# Rev A1's merge and FIFO together, with one or two units: every input of
# the FIFO's memory and write pointers must change only on clk_core edges,
# and every LLR at the port must lie within -L..L of its window
# (Specification, sections 6.1 and 10.1). Each run is UNITS:SEED. Run 1:8
# meets a core reset pulse during the end of a clear handshake, as seed 23
# above does.
FIFO_RESET_A1_RUNS ?= 1:1 1:2 1:3 1:4 2:1 2:2 2:3 2:4 1:8

fifo-reset-a1: a1-sources
	@mkdir -p $(OWNCHECK)/fifo_reset_a1
	status=0; \
	for units in $$(for run in $(FIFO_RESET_A1_RUNS); do echo $${run%%:*}; done | sort -u); do \
	    iverilog -g2012 -s fifo_reset_a1_tb -P fifo_reset_a1_tb.UNITS=$$units -o $(OWNCHECK)/fifo_reset_a1/units_$$units.vvp \
	        tests/fifo_reset_a1_tb.sv tests/sync_2ff_random.sv $(A1_SOURCES)/rtl/rst_sync.sv $(A1_SOURCES)/rtl/llr_merge.sv \
	        $(A1_SOURCES)/rtl/llr_fifo.sv > $(OWNCHECK)/fifo_reset_a1/units_$$units.build.log 2>&1 \
	        || { grep -v sorry $(OWNCHECK)/fifo_reset_a1/units_$$units.build.log; exit 1; }; \
	done; \
	for run in $(FIFO_RESET_A1_RUNS); do \
	    units=$${run%%:*}; seed=$${run##*:}; \
	    log=$(OWNCHECK)/fifo_reset_a1/units_$${units}_seed_$$seed.log; \
	    timeout 120 vvp -n $(OWNCHECK)/fifo_reset_a1/units_$$units.vvp +seed=$$seed > $$log 2>&1 || true; \
	    echo "units $$units seed $$seed: $$(tail -1 $$log)"; \
	    tail -1 $$log | grep -q "^FIFO RESET A1 PASS" || { grep -m 12 " ns: " $$log; status=1; }; \
	done; \
	exit $$status

# Dead times of the FIFO after one or two close pulses of either reset pin,
# with the synchronizers resolving late at random and each crossing path at
# FIFO_DEAD_DELAY ns (Specification, sections 6.1 and 6.4). It measures and
# prints, and fails only when a round never resumes.
FIFO_DEAD_SEEDS ?= 1 2 3 4
FIFO_DEAD_DELAY ?= 6.0

fifo-dead-times:
	@mkdir -p $(OWNCHECK)/fifo_dead_times
	iverilog -g2012 -s fifo_dead_time_tb -o $(OWNCHECK)/fifo_dead_times/fifo_dead_times.vvp tests/fifo_dead_time_tb.sv \
	    tests/sync_2ff_random.sv rtl/rst_sync.sv rtl/llr_fifo.sv
	status=0; \
	for seed in $(FIFO_DEAD_SEEDS); do \
	    log=$(OWNCHECK)/fifo_dead_times/seed_$$seed.log; \
	    timeout 600 vvp -n $(OWNCHECK)/fifo_dead_times/fifo_dead_times.vvp +seed=$$seed +sync_delay_ns=$(FIFO_DEAD_DELAY) > $$log 2>&1 || status=1; \
	    echo "seed $$seed:"; grep "^core reset\|^decoder reset\|^FIFO DEAD" $$log | sed 's/^/  /'; \
	    grep -q "^FIFO DEAD TIMES DONE" $$log || status=1; \
	done; \
	exit $$status

floorplan-figures:
	@mkdir -p $(OWNCHECK)
	status=0; \
	ODB=$(FIGURES_ODB) SPEF=$(FIGURES_SPEF) $(OPENROAD) scripts/floorplan_figures.tcl 2>&1 \
	    | tee $(OWNCHECK)/floorplan_figures.log | grep -v "^\[INFO ODB" || status=1; \
	ODB=$(FIGURES_ODB) $(OPENROAD) scripts/check_spares.tcl 2>&1 \
	    | tee $(OWNCHECK)/check_spares.log | grep -v "^\[INFO ODB" || status=1; \
	exit $$status

# =============================================================================
# Correlation
# =============================================================================
# Global-route estimates against the extraction of the detailed route, and
# clock-pin slews at slow against typical, on the databases and SPEF that
# CORRELATE_FROM holds. Sign-off's slow SPEF of the same database, where
# given, is compared as well.
CORRELATE_FROM      ?= $(BUILD)
CORRELATE_OUT       ?= $(BUILD)/correlate
CORRELATE_SLOW_SPEF ?=

correlate:
	@mkdir -p $(CORRELATE_OUT)
	BUILD_DIR=$(CORRELATE_FROM) OUT_DIR=$(CORRELATE_OUT) SLOW_SPEF=$(CORRELATE_SLOW_SPEF) $(OPENROAD) scripts/correlate.tcl > $(CORRELATE_OUT)/correlate.log 2>&1 \
	    || { tail -5 $(CORRELATE_OUT)/correlate.log; exit 1; }
	BUILD_DIR=$(CORRELATE_FROM) OUT_DIR=$(CORRELATE_OUT) $(OPENROAD) scripts/slew_ratio.tcl > $(CORRELATE_OUT)/slew_ratio.log 2>&1 \
	    || { tail -5 $(CORRELATE_OUT)/slew_ratio.log; exit 1; }
	@cat $(CORRELATE_OUT)/layers.txt $(CORRELATE_OUT)/paths.txt $(CORRELATE_OUT)/slew_ratio.txt
	@test -z "$(CORRELATE_SLOW_SPEF)" || cat $(CORRELATE_OUT)/paths_slow.txt
