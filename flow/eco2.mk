# ECO 2: STATUS bit 3, STORE_BUFFER_EMPTY, from release 2.0's spare cells

ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/store_buffer_empty_rtl.patch eco/store_buffer_empty_bench.patch
ECO2_JSON := $(ECO2)/design.json
ECO2_FINAL := $(ECO2)/final

.PHONY: eco2 eco2-sources eco2-synth eco2-bench eco2-clean

eco2: $(ECO2_FINAL)/l1d.gds
eco2-sources: $(ECO2)/sources.stamp
eco2-synth: $(ECO2)/synth/l1d.v

# Apply the patches to a copy of the RTL, testbench and model
$(ECO2)/sources.stamp: $(ECO2_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Point the design description at the patched copy
$(ECO2_JSON): $(ECO2)/sources.stamp
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; \
	  d["bench"]["files"] = [p + f if f.startswith(("tb/", "model/")) else f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO2_SRC)/design.json $(ECO2_SRC) $@

# Synthesize the patched RTL with the release's settings
# The inner make runs the synthesis rule of flow/front.mk, so this rule stays out of it.
ifneq ($(SYNTH),$(ECO2)/synth)
$(ECO2)/synth/l1d.v: $(ECO2_JSON) flow/synth.tcl $(KIT_FILES) $(MACRO_LIBS)
	$(MAKE) --no-print-directory SYNTH=$(ECO2)/synth DESIGN_JSON=$(ECO2_JSON) $@
endif

# Run the testbench on the patched copy
eco2-bench: $(ECO2_JSON)
	$(MAKE) --no-print-directory BENCH=$(ECO2)/bench BENCH_JSON=$(ECO2_JSON) bench

eco2-clean:
	rm -rf $(ECO2)

# Registers whose next state the RTL patch changes
ECO2_REGISTERS := u_apb_regs.snapshot_q[3]

# Find the changed logic and express it on existing nets and spare gate kinds
$(ECO2)/patch.tcl: flow/eco2_patch.py $(SYNTH)/l1d.v $(ECO2)/synth/l1d.v $(FINAL)/l1d.v $(KIT)/slow.libs
	@mkdir -p $(ECO2)/logs
	set -o pipefail; $(PYTHON) flow/eco2_patch.py --old $(SYNTH)/l1d.v --new $(ECO2)/synth/l1d.v --final $(FINAL)/l1d.v \
	  --liberty $$(cat $(KIT)/slow.libs) --hold scan_en --expect '$(ECO2_REGISTERS)' --output $@ \
	  2>&1 | tee $(ECO2)/logs/patch.log

# Run one step of the ECO: $(1) script, $(2) settings, $(3) log name
ECO2_ENV = $(BACK_ENV) $(ECO_ENV) BACK_DIR=$(ECO2) ECO2_DIR=$(ECO2) THREADS=$(ROUTE_THREADS)
define run_eco2
	@mkdir -p $(ECO2)/logs $(ECO2)/reports $(ECO2)/eco
	set -o pipefail; $(ECO2_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(1) \
	  2>&1 | tee $(ECO2)/logs/$(3).log
endef

# Wire the patch into the spares of the released layout and route the changed nets
# The released layout is extracted and timed beside the patched one, for the record.
$(ECO2)/1_patched.odb $(ECO2)/spares_used.txt $(ECO2)/changed_nets.txt &: flow/eco2.tcl flow/eco.tcl \
  $(ECO2)/patch.tcl $(FINAL)/l1d.odb flow/spares_used.txt
	rm -f $(ECO2)/1_patched.odb $(ECO2)/spares_used.txt $(ECO2)/changed_nets.txt
	$(call run_eco2,flow/eco2.tcl,ECO2_STEP=apply ECO2_START=$(FINAL)/l1d.odb ECO2_PATCH=$(ECO2)/patch.tcl \
	  ECO2_USED_BEFORE=flow/spares_used.txt,1_patched)
	cp $(FINAL)/l1d.odb $(ECO2)/0_release.odb
	$(call run_eco2,flow/eco.tcl,ECO_STEP=extract ECO_DB=0_release ECO_REPORT=0_release,0_release_extract)
	$(call run_eco2,flow/eco.tcl,ECO_STEP=extract ECO_DB=1_patched ECO_REPORT=1_patched,1_patched_extract)
	$(call run_eco2,flow/eco2.tcl,ECO2_STEP=judge,1_patched_judge)

# Write the ECO's database, DEF and netlist; fill stays as released
$(ECO2_FINAL)/l1d.odb $(ECO2_FINAL)/l1d.def $(ECO2_FINAL)/l1d.v &: flow/eco2.tcl $(ECO2)/1_patched.odb
	$(call run_eco2,flow/eco2.tcl,ECO2_STEP=final FINAL_DIR=$(ECO2_FINAL),2_final)

# The inner make runs the stream-out rule of flow/final.mk, so this rule stays out of it.
ifneq ($(FINAL_DIR),$(ECO2_FINAL))
$(ECO2_FINAL)/l1d.gds: $(ECO2_FINAL)/l1d.def
	$(MAKE) --no-print-directory FINAL_DIR=$(ECO2_FINAL) $@
endif

# The chains stay as released
$(ECO2)/chains.txt: $(BACK)/chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Views of the ECO's layout
ECO2_VIEWS_SETTINGS = VIEWS=$(ECO2)/views VIEWS_FINAL=$(ECO2_FINAL)

.PHONY: eco2-views eco2-check-views eco2-check-views-bad eco2-clock-report

eco2-views: $(ECO2_FINAL)/l1d.gds
	$(MAKE) --no-print-directory $(ECO2_VIEWS_SETTINGS) views

eco2-check-views eco2-check-views-bad eco2-clock-report: $(ECO2_FINAL)/l1d.gds
	$(MAKE) --no-print-directory $(ECO2_VIEWS_SETTINGS) $(patsubst eco2-%,%,$@)

# Run the command on the ECO's configuration
.PHONY: signoff-command-eco2

signoff-command-eco2: $(ECO2_FINAL)/l1d.odb $(ECO2_FINAL)/l1d.gds $(ECO2)/synth/l1d.v $(ECO2_JSON)
	signoff run signoff/l1d_eco2.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/l1d_eco2 $(SIGNOFF_FLAGS)

# Own checks on the ECO's layout, each with its bad twin
ECO2_SCAN = SCAN_DB=$(ECO2_FINAL)/l1d.odb SCAN_CHAINS=$(ECO2)/chains.txt SCAN_DIR=$(ECO2)/scan \
  SCAN_BAD_DIR=$(ECO2)/scan_bad
ECO2_SPARES = SPARES_DB=$(ECO2_FINAL)/l1d.odb SPARES_USED=$(ECO2)/spares_used.txt

.PHONY: eco2-scan-shift eco2-scan-shift-bad eco2-fourstate eco2-slvt-share eco2-check-floorplan \
  eco2-check-floorplan-bad eco2-check-spares eco2-check-spares-bad eco2-check-layers eco2-check-layers-bad \
  own-checks-eco2

eco2-scan-shift eco2-scan-shift-bad: $(ECO2_FINAL)/l1d.odb $(ECO2)/chains.txt
	$(MAKE) --no-print-directory $(ECO2_SCAN) $(patsubst eco2-%,%,$@)

eco2-fourstate: $(ECO2_JSON)
	$(MAKE) --no-print-directory BENCH=$(ECO2)/bench BENCH_JSON=$(ECO2_JSON) fourstate

eco2-slvt-share: $(ECO2_FINAL)/l1d.v
	tclsh scripts/slvt_share.tcl $(ECO2_FINAL)/l1d.v $(SLVT_LIMIT_PCT)

eco2-check-floorplan: $(ECO2_FINAL)/l1d.odb $(ECO2)/chains.txt scripts/check_floorplan.tcl
	set -o pipefail; BACK_DIR=$(ECO2) CHECK_DB=$(ECO2_FINAL)/l1d.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(ECO2)/logs/check_floorplan.log

# Show that the check fails on the ECO's layout with a data macro turned the wrong way
eco2-check-floorplan-bad: $(ECO2_FINAL)/l1d.odb $(ECO2)/chains.txt scripts/check_floorplan.tcl tests/cases/turned_macro.tcl
	@mkdir -p $(ECO2)/bad
	BACK_DIR=$(ECO2) SOURCE_DB=$(ECO2_FINAL)/l1d.odb CHECK_DB=$(ECO2)/bad/turned_macro.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/turned_macro.tcl
	set -o pipefail; BACK_DIR=$(ECO2) CHECK_DB=$(ECO2)/bad/turned_macro.odb $(OPENROAD) -no_init -no_splash \
	  -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECO2)/logs/check_floorplan_bad.log; \
	  if [ $$? -eq 0 ]; then echo "check_floorplan passed a database with a turned macro"; exit 1; fi
	grep -q "^FAIL macro orientation" $(ECO2)/logs/check_floorplan_bad.log
	@echo "check_floorplan failed on the turned macro, as it must"

eco2-check-spares eco2-check-spares-bad: $(ECO2_FINAL)/l1d.odb $(ECO2)/spares_used.txt
	$(MAKE) --no-print-directory $(ECO2_SPARES) $(patsubst eco2-%,%,$@)

eco2-check-layers eco2-check-layers-bad: $(ECO2_FINAL)/l1d.gds
	$(MAKE) --no-print-directory FINAL_DIR=$(ECO2_FINAL) $(patsubst eco2-%,%,$@)

ECO2_OWN_CHECKS := eco2-scan-shift eco2-scan-shift-bad eco2-fourstate eco2-slvt-share slvt-share-bad \
  eco2-check-floorplan eco2-check-floorplan-bad eco2-check-spares eco2-check-spares-bad eco2-check-layers \
  eco2-check-layers-bad eco2-check-views eco2-check-views-bad

own-checks-eco2:
	$(call run_checks,$(ECO2_OWN_CHECKS),ECO 2)

# Picture of the ECO's layout with the used spares and the new and joined nets in red
ECO2_PICTURE ?= $(ECO2_FINAL)/eco2.png

.PHONY: eco2-picture

eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_FINAL)/l1d.odb $(ECO2)/spares_used.txt $(ECO2)/changed_nets.txt scripts/layout_picture.tcl
	PICTURE_VIEW=eco PICTURE_DB=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_ADDED="$$(grep -v '^#' $(ECO2)/spares_used.txt)" \
	  PICTURE_NETS="$$(grep -v '_tie_' $(ECO2)/changed_nets.txt)" \
	  xvfb-run -a $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl
	magick $@ -resize 800x $(basename $@)_small.png
