# ECO 1: COMMAND bit 2 clears the load counters

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/clear_counters_rtl.patch eco/clear_counters_bench.patch
ECO1_JSON := $(ECO1)/design.json
ECO1_FINAL := $(ECO1)/final

# Registers whose logic the patch changes or adds
ECO1_REGISTERS := u_tag_pipe.load_hits* u_tag_pipe.load_misses* u_apb_regs.request_field_q[2] \
  u_apb_regs.capture_field_q[2] u_apb_regs.clear_counters_q

.PHONY: eco1 eco1-sources eco1-synth eco1-bench eco1-clean

eco1: $(ECO1_FINAL)/l1d.gds
eco1-sources: $(ECO1)/sources.stamp
eco1-synth: $(ECO1)/synth/l1d.v

# Apply the patches to a copy of the RTL, testbench and model
$(ECO1)/sources.stamp: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Point the design description at the patched copy
$(ECO1_JSON): design.json $(ECO1)/sources.stamp
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; \
	  d["bench"]["files"] = [p + f if f.startswith(("tb/", "model/")) else f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' design.json $(ECO1_SRC) $@

# Synthesize the patched RTL with the release's settings
# The inner make runs the synthesis rule of flow/front.mk, so this rule stays out of it.
ifneq ($(SYNTH),$(ECO1)/synth)
$(ECO1)/synth/l1d.v: $(ECO1_JSON) flow/synth.tcl $(KIT_FILES) $(MACRO_LIBS)
	$(MAKE) --no-print-directory SYNTH=$(ECO1)/synth DESIGN_JSON=$(ECO1_JSON) $@
endif

# Run the testbench on the patched copy
eco1-bench: $(ECO1_JSON)
	$(MAKE) --no-print-directory BENCH=$(ECO1)/bench BENCH_JSON=$(ECO1_JSON) bench

# Copy the changed registers' cones from the patched netlist
$(ECO1)/patch.tcl: flow/eco_patch.py $(SYNTH)/l1d.v $(ECO1)/synth/l1d.v $(KIT)/slow.libs
	$(PYTHON) flow/eco_patch.py --old $(SYNTH)/l1d.v --new $(ECO1)/synth/l1d.v \
	  --liberty $$(cat $(KIT)/slow.libs) --registers $(ECO1_REGISTERS) --output $@

# Run one step of the ECO on the released layout
# $(1) step, whose extraction comes from flow/eco.tcl, $(2) more settings, $(3) log name
ECO1_ENV = $(BACK_ENV) $(TREE_ENV) BACK_DIR=$(ECO1) RCX_RULES=$(RCX_RULES) THREADS=$(ROUTE_THREADS) \
  ECO1_PATCH=$(ECO1)/patch.tcl
define run_eco1
	@mkdir -p $(ECO1)/logs $(ECO1)/reports $(ECO1)/eco
	set -o pipefail; $(ECO1_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  $(if $(filter extract,$(1)),flow/eco.tcl,flow/eco1.tcl) 2>&1 | tee $(ECO1)/logs/$(3).log
endef

# Bring the cones into the released database, place and route them
$(ECO1)/1_patched.odb $(ECO1)/chains.txt &: flow/eco1.tcl flow/eco.tcl $(ECO1)/patch.tcl $(FINAL)/l1d.odb $(BACK)/chains.txt
	$(call run_eco1,apply,ECO1_STEP=apply ECO1_START=$(FINAL)/l1d.odb \
	  ECO1_CHAINS_IN=$(BACK)/chains.txt ECO1_CHAINS_OUT=$(ECO1)/chains.txt,1_patched)
	$(call run_eco1,extract,ECO_STEP=extract ECO_DB=1_patched ECO_REPORT=1_patched,1_patched_extract)

# Repair timing and design rules with every released cell held
$(ECO1)/2_repaired.odb: flow/eco1.tcl $(ECO1)/1_patched.odb
	$(call run_eco1,repair,ECO1_STEP=repair ECO1_FROM=1_patched ECO1_TO=2_repaired,2_repaired)
	$(call run_eco1,extract,ECO_STEP=extract ECO_DB=2_repaired ECO_REPORT=2_repaired,2_repaired_extract)

# Write the ECO's database, DEF, netlist and GDS
$(ECO1_FINAL)/l1d.odb $(ECO1_FINAL)/l1d.def $(ECO1_FINAL)/l1d.v &: flow/eco1.tcl $(ECO1)/2_repaired.odb
	$(call run_eco1,final,ECO1_STEP=final ECO1_FROM=2_repaired FINAL_DIR=$(ECO1_FINAL),3_final)

# The inner make runs the stream-out rule of flow/final.mk, so this rule stays out of it.
ifneq ($(FINAL_DIR),$(ECO1_FINAL))
$(ECO1_FINAL)/l1d.gds: $(ECO1_FINAL)/l1d.def
	$(MAKE) --no-print-directory FINAL_DIR=$(ECO1_FINAL) $@
endif

eco1-clean:
	rm -rf $(ECO1)

# Views of the ECO's layout
ECO1_VIEWS_SETTINGS = VIEWS=$(ECO1)/views VIEWS_FINAL=$(ECO1_FINAL)

.PHONY: eco1-views eco1-check-views eco1-clock-report

eco1-views: $(ECO1_FINAL)/l1d.gds
	$(MAKE) --no-print-directory $(ECO1_VIEWS_SETTINGS) views

eco1-check-views eco1-check-views-bad eco1-clock-report: $(ECO1_FINAL)/l1d.gds
	$(MAKE) --no-print-directory $(ECO1_VIEWS_SETTINGS) $(patsubst eco1-%,%,$@)

# Run the command on the ECO's configuration
signoff-command-eco1: $(ECO1_FINAL)/l1d.odb $(ECO1_FINAL)/l1d.gds $(ECO1)/synth/l1d.v $(ECO1_JSON)
	signoff run signoff/l1d_eco1.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/l1d_eco1 $(SIGNOFF_FLAGS)

# Own checks on the ECO's layout, each with its bad twin
ECO1_SCAN = SCAN_DB=$(ECO1_FINAL)/l1d.odb SCAN_CHAINS=$(ECO1)/chains.txt SCAN_DIR=$(ECO1)/scan \
  SCAN_BAD_DIR=$(ECO1)/scan_bad

.PHONY: eco1-scan-shift eco1-scan-shift-bad eco1-fourstate eco1-slvt-share eco1-check-floorplan \
  eco1-check-floorplan-bad eco1-check-layers eco1-check-layers-bad own-checks-eco1

eco1-scan-shift eco1-scan-shift-bad: $(ECO1_FINAL)/l1d.odb $(ECO1)/chains.txt
	$(MAKE) --no-print-directory $(ECO1_SCAN) $(patsubst eco1-%,%,$@)

eco1-fourstate: $(ECO1_JSON)
	$(MAKE) --no-print-directory BENCH=$(ECO1)/bench BENCH_JSON=$(ECO1_JSON) fourstate

eco1-slvt-share: $(ECO1_FINAL)/l1d.v
	tclsh scripts/slvt_share.tcl $(ECO1_FINAL)/l1d.v $(SLVT_LIMIT_PCT)

eco1-check-floorplan: $(ECO1_FINAL)/l1d.odb $(ECO1)/chains.txt scripts/check_floorplan.tcl
	set -o pipefail; BACK_DIR=$(ECO1) CHECK_DB=$(ECO1_FINAL)/l1d.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(ECO1)/logs/check_floorplan.log

# Show that the check fails on the ECO's layout with a data macro turned the wrong way
eco1-check-floorplan-bad: $(ECO1_FINAL)/l1d.odb $(ECO1)/chains.txt scripts/check_floorplan.tcl tests/cases/turned_macro.tcl
	@mkdir -p $(ECO1)/bad
	BACK_DIR=$(ECO1) SOURCE_DB=$(ECO1_FINAL)/l1d.odb CHECK_DB=$(ECO1)/bad/turned_macro.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/turned_macro.tcl
	set -o pipefail; BACK_DIR=$(ECO1) CHECK_DB=$(ECO1)/bad/turned_macro.odb $(OPENROAD) -no_init -no_splash \
	  -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECO1)/logs/check_floorplan_bad.log; \
	  if [ $$? -eq 0 ]; then echo "check_floorplan passed a database with a turned macro"; exit 1; fi
	grep -q "^FAIL macro orientation" $(ECO1)/logs/check_floorplan_bad.log
	@echo "check_floorplan failed on the turned macro, as it must"

eco1-check-layers eco1-check-layers-bad: $(ECO1_FINAL)/l1d.gds
	$(MAKE) --no-print-directory FINAL_DIR=$(ECO1_FINAL) $(patsubst eco1-%,%,$@)

ECO1_OWN_CHECKS := eco1-scan-shift eco1-scan-shift-bad eco1-fourstate eco1-slvt-share slvt-share-bad \
  eco1-check-floorplan eco1-check-floorplan-bad eco1-check-layers eco1-check-layers-bad eco1-check-views \
  eco1-check-views-bad

own-checks-eco1:
	@failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO: all passed"

# Picture of the ECO's layout with the added cells in red
ECO1_PICTURE ?= $(ECO1_FINAL)/eco1.png

.PHONY: eco1-picture

eco1-picture: $(ECO1_PICTURE)

$(ECO1_PICTURE): $(ECO1_FINAL)/l1d.odb $(ECO1)/patch.tcl scripts/layout_picture.tcl
	PICTURE_VIEW=eco PICTURE_DB=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_ADDED="$$(sed -n 's/^  {{\([^}]*\)} DFF.*/\1/p' $(ECO1)/patch.tcl | sed 's/\[/\\[/g; s/\]/\\]/g')" \
	  xvfb-run -a $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl
	magick $@ -resize 800x $(basename $@)_small.png
