SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: test ci reset-x reset-x-bad model-check bench-slice bench-top bench-slices-7-8 mutants-slice mutants-top \
  coverage-slice coverage-top early early-slice early-top pictures

# checks of CI, each a sign-off group or a run of the project's own
test: model-check bench-slice bench-top bench-slices-7-8 mutants-slice mutants-top coverage-slice coverage-top \
  reset-x

ci: test floorplan-check early

model-check:
	python3 model/test_model.py

bench-slice:
	$(SIGNOFF) run signoff/shp_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/shp_slice.bench

bench-top:
	$(SIGNOFF) run signoff/shp_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/shp_top.bench

# the dealer and lanes also at seven and eight slices, besides the six of the design
bench-slices-7-8:
	BENCH_JOBS=$(SIGNOFF_JOBS) tb/run_benches.sh top --slices 7
	BENCH_JOBS=$(SIGNOFF_JOBS) tb/run_benches.sh top --slices 8

# four-state reset of the top in Icarus, and the same run without a reset, which must fail
reset-x:
	scripts/reset_x.sh build/reset_x

reset-x-bad:
	@if scripts/reset_x.sh build/reset_x_bad +no_reset; then echo "reset_x.sh passed a run without reset"; exit 1; fi

mutants-slice:
	$(SIGNOFF) run signoff/shp_slice.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/shp_slice.mutants

mutants-top:
	$(SIGNOFF) run signoff/shp_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/shp_top.mutants

# line and branch coverage of all bench runs of each level
coverage-slice:
	$(SIGNOFF) run signoff/shp_slice.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/shp_slice.coverage

coverage-top:
	$(SIGNOFF) run signoff/shp_top.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/shp_top.coverage

early: early-slice early-top

early-slice: slice-place
	$(SIGNOFF) run signoff/shp_slice.toml --early build/shp_slice/results/asap7/shp_slice/base/3_place.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff/shp_slice.early

# CI judges the top on its floorplan, and make top-place carries it through placement
early-top: top-floorplan
	$(SIGNOFF) run signoff/shp_top.toml --early build/shp_top/results/asap7/shp_top/base/2_floorplan.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff/shp_top.early

-include flow/Makefile.flow
-include flow/Makefile.slice_route
-include flow/Makefile.top
-include flow/Makefile.handoff

# logic depth into the slice's SRAM pins, in a quick synthesis of the RTL and in the routed
# slice of a sign-off run
SRAM_DEPTH_RUN ?= build/signoff/shp_slice

.PHONY: sram-depth sram-depth-routed
sram-depth:
	scripts/sram_pin_depth.sh build/sram_depth

sram-depth-routed:
	mkdir -p build/sram_depth_routed
	set -o pipefail; PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEPTH_LAYOUT=$(SRAM_DEPTH_RUN)/layout/final.odb \
	  DEPTH_SPEF=$(SRAM_DEPTH_RUN)/parasitics/SS.spef DEPTH_SDC=constraints/shp_slice.sdc \
	  DEPTH_OUT=build/sram_depth_routed/sram_pins.tsv \
	  openroad -no_splash -no_init -threads 2 -exit scripts/sram_pin_depth.tcl | tee build/sram_depth_routed/sram_pins.log

# layout picture of the placed slice, committed under doc/images
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
SLICE_PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

.PHONY: slice-picture
slice-picture: slice-place
	echo 'read_db $(SLICE_RESULTS)/3_place.odb; write_def $(SLICE_WORK)/slice_placed.def' > $(SLICE_WORK)/write_def.tcl
	openroad -no_init -exit $(SLICE_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_png.py -rd def=$(SLICE_WORK)/slice_placed.def \
	  -rd out=doc/images/slice_placed.png -rd lefs="$(SLICE_PICTURE_LEFS)" -rd width=900

# layout picture of the placed top, committed under doc/images
.PHONY: top-picture
top-picture: top-place
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/top_placed.def' > $(TOP_WORK)/write_def.tcl
	openroad -no_init -exit $(TOP_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_png.py -rd def=$(TOP_WORK)/top_placed.def \
	  -rd out=doc/images/top_placed.png -rd lefs="$(SLICE_PICTURE_LEFS) $(TOP_VIEWS)/shp_slice.lef" -rd width=1000

# layout pictures of the routed levels with the cells coloured by unit, committed under
# doc/images, from the databases of this build or another
UNITS_SLICE_LAYOUT ?= $(SLICE_RESULTS)/6_final.odb
UNITS_TOP_LAYOUT ?= $(TOP_RESULTS)/6_final.odb
UNITS_SLICE_CAPTION ?= Routed slice
UNITS_TOP_CAPTION ?= Routed top
UNITS_WORK = build/units

.PHONY: unit-pictures slice-picture-units top-picture-units
unit-pictures: slice-picture-units top-picture-units

slice-picture-units:
	mkdir -p $(UNITS_WORK)
	set -o pipefail; UNITS_LAYOUT=$(UNITS_SLICE_LAYOUT) UNITS_LEVEL=slice UNITS_OUT=$(UNITS_WORK)/slice.tsv \
	  openroad -no_init -no_splash -threads 2 -exit scripts/layout_units.tcl | tee $(UNITS_WORK)/slice.log
	klayout -zz -r scripts/unit_png.py -rd table=$(UNITS_WORK)/slice.tsv -rd out=doc/images/slice_units.png \
	  -rd width=800 -rd caption="$(UNITS_SLICE_CAPTION)"

top-picture-units:
	mkdir -p $(UNITS_WORK)
	set -o pipefail; UNITS_LAYOUT=$(UNITS_TOP_LAYOUT) UNITS_LEVEL=top UNITS_OUT=$(UNITS_WORK)/top.tsv \
	  openroad -no_init -no_splash -threads 2 -exit scripts/layout_units.tcl | tee $(UNITS_WORK)/top.log
	klayout -zz -r scripts/unit_png.py -rd table=$(UNITS_WORK)/top.tsv -rd out=doc/images/top_units.png \
	  -rd width=1000 -rd caption="$(UNITS_TOP_CAPTION)"

# SLVT share of each level as placed and as routed, since the clock tree, the repairs and
# the top's repair on its routed wires add SLVT cells after placement, and a copy turned
# to SLVT on which the check must fail
.PHONY: vt-check vt-check-bad
vt-check: slice-final top-final
	VT_LAYOUT=$(SLICE_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_vt_share.tcl
	VT_LAYOUT=$(SLICE_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_vt_share.tcl
	VT_LAYOUT=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_vt_share.tcl
	VT_LAYOUT=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_vt_share.tcl

vt-check-bad: slice-place
	VT_LAYOUT=$(SLICE_RESULTS)/3_place.odb VT_BAD_LAYOUT=$(SLICE_WORK)/vt_bad.odb \
	  openroad -no_init -exit tests/cases/vt_share_bad.tcl
	@if VT_LAYOUT=$(SLICE_WORK)/vt_bad.odb openroad -no_init -exit scripts/check_vt_share.tcl; then \
	  echo "check_vt_share passed a layout turned to SLVT"; exit 1; \
	fi

# scan shift through the stitched chains of the slice, and a broken chain that must fail
.PHONY: slice-scan-shift slice-scan-shift-bad
slice-scan-shift: slice-final
	scripts/scan_shift.sh $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/scan_chains.txt $(SLICE_WORK)/scan_shift

slice-scan-shift-bad: slice-final
	SCAN_LAYOUT=$(SLICE_RESULTS)/6_final.odb SCAN_BAD_LAYOUT=$(SLICE_WORK)/scan_bad.odb \
	  openroad -no_init -exit tests/cases/scan_shift_bad.tcl
	@if scripts/scan_shift.sh $(SLICE_WORK)/scan_bad.odb $(SLICE_RESULTS)/scan_chains.txt $(SLICE_WORK)/scan_shift_bad; then \
	  echo "scan_shift.sh passed a broken chain"; exit 1; \
	fi

# scan shift through the top's chains and its slices, and two broken chains that must fail
TOP_SCAN_INPUTS = $(TOP_RESULTS)/scan_chains.txt $(TOP_SLICE_ODB) $(TOP_SLICE_CHAINS)

.PHONY: top-scan-shift top-scan-shift-bad
top-scan-shift: top-final
	scripts/top_scan_shift.sh $(TOP_RESULTS)/6_final.odb $(TOP_SCAN_INPUTS) build/top_scan_shift

top-scan-shift-bad: top-final
	mkdir -p build/top_scan_shift_bad
	SCAN_LAYOUT=$(TOP_RESULTS)/6_final.odb SCAN_BAD_LAYOUT=build/top_scan_shift_bad/scan_bad.odb \
	  openroad -no_init -exit tests/cases/top_scan_shift_bad.tcl
	@if scripts/top_scan_shift.sh build/top_scan_shift_bad/scan_bad.odb $(TOP_SCAN_INPUTS) build/top_scan_shift_bad; then \
	  echo "top_scan_shift.sh passed two broken chains"; exit 1; \
	fi

# flat timing of the top with its six slices, one sta session a mode and corner, from the
# netlists and parasitics of both levels' sign-off runs
FLAT_SLICE_RUN ?= build/signoff/shp_slice
FLAT_TOP_RUN ?= build/signoff/shp_top
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= build/flat_timing
FLAT_RUNS = --top-run $(FLAT_TOP_RUN) --slice-run $(FLAT_SLICE_RUN) --clocks $(FLAT_CLOCKS)
FLAT_TARGETS = flat-timing flat-timing-bad port-slack port-slack-bad
$(FLAT_TARGETS): export FLAT_LIBS_SS = $(shell $(SLICE_ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: *//')
$(FLAT_TARGETS): export FLAT_LIBS_FF = $(shell $(SLICE_ORFS) print-FAST_LIB_FILES | sed 's/^[A-Z_]*: *//')

.PHONY: flat-timing flat-timing-bad port-slack port-slack-bad utilization utilization-bad flat-standin

flat-timing:
	scripts/flat_timing.py top $(FLAT_OUT)/flat $(FLAT_RUNS) --judge-slack

# a missing, a broken and a stale slice SPEF, a slack line that can't be read, and 32 ps
# more clock arrival at the reference register of clk must each fail
flat-timing-bad:
	tests/cases/flat_timing_bad.sh $(FLAT_TOP_RUN) $(FLAT_SLICE_RUN) $(FLAT_OUT)/bad
	@set -o pipefail; \
	for case in missing broken stale garbled shifted; do \
	  runs="--top-run $(FLAT_OUT)/bad/$$case/top --slice-run $(FLAT_OUT)/bad/$$case/slice"; extra=""; \
	  case $$case in garbled|shifted) runs="--top-run $(FLAT_TOP_RUN) --slice-run $(FLAT_SLICE_RUN)"; \
	    extra="--extra-tcl tests/cases/flat_timing_$$case.tcl";; esac; \
	  if scripts/flat_timing.py top $(FLAT_OUT)/bad/$$case/flat $$runs --clocks $(FLAT_CLOCKS) \
	    --modes func --corners SS $$extra | tee $(FLAT_OUT)/bad/$$case.log; then \
	    echo "flat_timing.py passed the $$case case"; exit 1; \
	  fi; \
	done; \
	grep -q "FLAT_SLICE_SPEF names no file" $(FLAT_OUT)/bad/missing.log || { echo "no failure on the missing SPEF"; exit 1; }; \
	grep -q "loaded drivers have no parasitics" $(FLAT_OUT)/bad/broken.log || { echo "no failure on the broken SPEF"; exit 1; }; \
	grep -q "that the netlist does not have" $(FLAT_OUT)/bad/stale.log || { echo "no failure on the stale SPEF"; exit 1; }; \
	grep -q "line not understood" $(FLAT_OUT)/bad/garbled.log || { echo "no failure on the garbled line"; exit 1; }; \
	grep -q "FAIL reference of clk at .* off the mean" $(FLAT_OUT)/bad/shifted.log \
	  || { echo "no failure on the shifted reference"; exit 1; }; \
	echo "flat_timing.py failed the missing, broken and stale SPEF, the garbled line and the shifted reference"

# The flat run's own verdict belongs to flat-timing. Its port tables are compared whenever
# their sessions ended, and port_slack.py fails on any table that is missing or cut short.
# PORT_SLACK_FLAT=reuse takes the flat run that make signoff has just made.
PORT_SLACK_FLAT ?= run
port-slack:
	$(if $(filter reuse,$(PORT_SLACK_FLAT)),@echo "port-slack: the port tables of the last flat-timing run are compared",\
	  $(MAKE) --no-print-directory flat-timing || echo "port-slack: flat-timing failed, its port tables are still compared")
	scripts/flat_timing.py slice $(FLAT_OUT)/slice --slice-run $(FLAT_SLICE_RUN) --clocks $(FLAT_CLOCKS)
	scripts/port_slack.py $(FLAT_OUT)/flat $(FLAT_OUT)/slice $(FLAT_OUT)/port_slack.txt

# one slice input given a period of wire delay in the flat run must fail
port-slack-bad:
	scripts/flat_timing.py top $(FLAT_OUT)/port_bad/flat $(FLAT_RUNS) --modes func --corners SS \
	  --extra-tcl tests/cases/port_slack_bad.tcl
	scripts/flat_timing.py slice $(FLAT_OUT)/port_bad/slice --slice-run $(FLAT_SLICE_RUN) \
	  --clocks $(FLAT_CLOCKS) --modes func --corners SS
	@set -o pipefail; \
	if scripts/port_slack.py $(FLAT_OUT)/port_bad/flat $(FLAT_OUT)/port_bad/slice $(FLAT_OUT)/port_bad/port_slack.txt \
	  --sessions func_SS; then \
	  echo "port_slack.py passed a port with a period of extra delay"; exit 1; \
	fi; \
	grep -q "^FAIL func_SS setup in_row\[5\]: .* at u_slice_2," $(FLAT_OUT)/port_bad/port_slack.txt \
	  || { echo "no failure on u_slice_2 in_row[5]"; exit 1; }; \
	echo "port_slack.py failed the delayed port in_row[5] of u_slice_2"

# Routed utilization of both levels, cells and macros over the core. The one target, the
# slice's 54% at the start, is held by the floorplan check, so this is a report that fails
# only when it can't measure.
UTIL_SLICE_LAYOUT ?= build/shp_slice/results/asap7/shp_slice/base/6_final.odb
UTIL_TOP_LAYOUT ?= build/shp_top/results/asap7/shp_top/base/6_final.odb
UTIL_OUT ?= build/utilization
UTIL_CHECK = openroad -no_init -exit scripts/check_utilization.tcl

utilization:
	@status=0; \
	for layout in $(UTIL_SLICE_LAYOUT) $(UTIL_TOP_LAYOUT); do \
	  UTIL_LAYOUT=$$layout $(UTIL_CHECK) || status=1; \
	done; \
	exit $$status

# a missing database and a copy of the slice without its standard cells must each fail
utilization-bad:
	@mkdir -p $(UTIL_OUT)/bad
	UTIL_LAYOUT=$(UTIL_SLICE_LAYOUT) UTIL_BAD_LAYOUT=$(UTIL_OUT)/bad/no_cells.odb \
	  openroad -no_init -exit tests/cases/utilization_bad.tcl
	@set -o pipefail; \
	rm -f $(UTIL_OUT)/bad/missing.odb; \
	for case in missing no_cells; do \
	  if UTIL_LAYOUT=$(UTIL_OUT)/bad/$$case.odb $(UTIL_CHECK) | tee $(UTIL_OUT)/bad/$$case.log; then \
	    echo "check_utilization.tcl passed the $$case case"; exit 1; \
	  fi; \
	done; \
	grep -q "FAIL utilization no database" $(UTIL_OUT)/bad/missing.log || { echo "no failure on the missing database"; exit 1; }; \
	grep -q "FAIL utilization .* has no standard cells" $(UTIL_OUT)/bad/no_cells.log \
	  || { echo "no failure on the database without cells"; exit 1; }; \
	echo "check_utilization.tcl failed the missing database and the one without standard cells"

# stand-in inputs from copies of the placed databases, with placement parasitics, in the
# layout of a sign-off run folder (make flat-timing FLAT_TOP_RUN=build/flat_dev/shp_top ...)
FLAT_DEV = build/flat_dev
flat-standin:
	mkdir -p $(FLAT_DEV)/shp_slice/layout $(FLAT_DEV)/shp_slice/parasitics $(FLAT_DEV)/shp_top/layout $(FLAT_DEV)/shp_top/parasitics
	cp $(SLICE_RESULTS)/3_place.odb $(FLAT_DEV)/shp_slice_3_place.odb
	cp $(TOP_RESULTS)/3_place.odb $(FLAT_DEV)/shp_top_3_place.odb
	FLAT_LAYOUT=$(FLAT_DEV)/shp_slice_3_place.odb FLAT_NETLIST=$(FLAT_DEV)/shp_slice/layout/final.v \
	  FLAT_SPEF=$(FLAT_DEV)/shp_slice/parasitics/SS.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FLAT_LIBS="$$($(SLICE_ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: *//')" \
	  openroad -no_init -threads 2 -exit scripts/flat_standin.tcl
	FLAT_LAYOUT=$(FLAT_DEV)/shp_top_3_place.odb FLAT_NETLIST=$(FLAT_DEV)/shp_top/layout/final.v \
	  FLAT_SPEF=$(FLAT_DEV)/shp_top/parasitics/SS.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FLAT_LIBS="$$($(SLICE_ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: *//') $(TOP_VIEWS)/shp_slice_slow.lib" \
	  openroad -no_init -threads 2 -exit scripts/flat_standin.tcl
	cp $(FLAT_DEV)/shp_slice/parasitics/SS.spef $(FLAT_DEV)/shp_slice/parasitics/FF.spef
	cp $(FLAT_DEV)/shp_top/parasitics/SS.spef $(FLAT_DEV)/shp_top/parasitics/FF.spef

# Every level from its sources to GDS, the sign-off run of each, and the project's own
# checks. Each step runs even when one before it fails, and the target fails if any did.
# The slice's sign-off run and its scan shift run beside the top's build, with their
# output kept in build/signoff_slice.log and printed once the top is built. The top's
# sign-off run and the checks that read its layout run only when the top was built, since
# their make dependencies would otherwise start the failed stage again.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the two sign-off runs.
SIGNOFF_RECORD ?=
# The top's sign-off run has the machine to itself, and its DRC takes most of it.
TOP_SIGNOFF_JOBS ?= 14
.PHONY: signoff
signoff:
	@status=0; mkdir -p build; rm -f build/signoff_slice.status; \
	step() { echo "== $$(date -u '+%F %T') $$*"; "$$@" || { echo "== failed: $$*"; status=1; }; }; \
	step $(MAKE) --no-print-directory slice-views; \
	{ step $(SIGNOFF) run signoff/shp_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	  step $(MAKE) --no-print-directory slice-scan-shift; \
	  echo $$status > build/signoff_slice.status; } > build/signoff_slice.log 2>&1 & slice_job=$$!; \
	step $(MAKE) --no-print-directory top-abstract TOP_SLICE_ODB=$(SLICE_RESULTS)/6_final.odb; \
	top_status=$$status; \
	step $(MAKE) --no-print-directory top-gds; \
	top_built=$$([ $$status = $$top_status ] && echo 1 || echo 0); \
	wait $$slice_job; cat build/signoff_slice.log; \
	[ "$$(cat build/signoff_slice.status 2>/dev/null)" = 0 ] || { echo "== failed: slice sign-off or scan shift"; status=1; }; \
	if [ $$top_built = 1 ]; then \
	  step $(SIGNOFF) run signoff/shp_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	  for check in top-scan-shift vt-check flat-timing "port-slack PORT_SLACK_FLAT=reuse" utilization; do \
	    step $(MAKE) --no-print-directory $$check; \
	  done; \
	else \
	  echo "== failed: the top was not built, so its sign-off run, top-scan-shift, vt-check, flat-timing," \
	    "port-slack and utilization were not run"; \
	fi; \
	echo "== $$(date -u '+%F %T') end"; \
	exit $$status
