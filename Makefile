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

# the design is built with six slices; the dealer and lanes are also run at seven and eight
bench-slices-7-8:
	tb/run_benches.sh top --slices 7
	tb/run_benches.sh top --slices 8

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

# the top is judged on its floorplan in CI; make top-place carries it through placement
early-top: top-floorplan
	$(SIGNOFF) run signoff/shp_top.toml --early build/shp_top/results/asap7/shp_top/base/2_floorplan.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff/shp_top.early

-include flow/Makefile.flow
-include flow/Makefile.slice_route
-include flow/Makefile.top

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

# SLVT share of each placed level, and a copy turned to SLVT on which the check must fail
.PHONY: vt-check vt-check-bad
vt-check: slice-place top-place
	VT_LAYOUT=$(SLICE_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_vt_share.tcl
	VT_LAYOUT=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_vt_share.tcl

vt-check-bad: slice-place
	VT_LAYOUT=$(SLICE_RESULTS)/3_place.odb VT_BAD_LAYOUT=$(SLICE_WORK)/vt_bad.odb \
	  openroad -no_init -exit tests/cases/vt_share_bad.tcl
	@if VT_LAYOUT=$(SLICE_WORK)/vt_bad.odb openroad -no_init -exit scripts/check_vt_share.tcl; then \
	  echo "check_vt_share passed a layout turned to SLVT"; exit 1; \
	fi

# scan shift through the stitched chains of the slice, and a broken chain that must fail
.PHONY: slice-scan-shift slice-scan-shift-bad
slice-scan-shift: slice-cts
	scripts/scan_shift.sh $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/scan_chains.txt $(SLICE_WORK)/scan_shift

slice-scan-shift-bad: slice-cts
	SCAN_LAYOUT=$(SLICE_RESULTS)/4_cts.odb SCAN_BAD_LAYOUT=$(SLICE_WORK)/scan_bad.odb \
	  openroad -no_init -exit tests/cases/scan_shift_bad.tcl
	@if scripts/scan_shift.sh $(SLICE_WORK)/scan_bad.odb $(SLICE_RESULTS)/scan_chains.txt $(SLICE_WORK)/scan_shift_bad; then \
	  echo "scan_shift.sh passed a broken chain"; exit 1; \
	fi
