# Hand-off views

FINAL ?= $(BUILD)/final
KIT ?= $(BUILD)/kit
OPENROAD ?= openroad
VIEWS_DB ?= $(FINAL)/l1d.odb
VIEWS_NETLIST ?= $(FINAL)/l1d.v
VIEWS ?= $(BUILD)/views
VIEWS_CORNERS := slow typical fast
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/l1d_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/l1d_$(corner).lib)
VIEW_FILES := $(VIEWS)/l1d.lef $(VIEWS)/l1d.v $(VIEWS)/l1d.sdc $(VIEWS)/l1d_shift.sdc $(VIEWS_SPEF) $(VIEWS_LIBERTY)

# Run one step of flow/views.tcl and keep its log, and remove the step's views if it fails
# $(1) log name, $(2) more settings, $(3) views of the step
define run_views
	@mkdir -p $(VIEWS)/logs
	set -o pipefail; VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_DB) THREADS=$(THREADS) $(2) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/$(1).log \
	  || { rm -f $(3); exit 1; }
endef

# Stop on a view that lacks its main record, and remove the views of that step so that the next
# run writes them again
# $(1) files, $(2) pattern
define check_view
	@for file in $(1); do \
	  grep -q '$(2)' $$file || { echo "views: $$file is empty or incomplete"; rm -f $(1); exit 1; }; \
	  echo "views: $$file has $$(wc -c < $$file) bytes"; \
	done
endef

.PHONY: views views-clean

views: $(VIEW_FILES)
	@echo "views: all written to $(VIEWS)"

# Write the abstract
$(VIEWS)/l1d.lef: flow/views.tcl $(VIEWS_DB)
	@echo "views: writing the abstract of $(VIEWS_DB)"
	$(call run_views,lef,VIEWS_STEP=lef,$@)
	$(call check_view,$@,^MACRO l1d)

# Extract the parasitics once for all corners
$(VIEWS_SPEF) &: flow/views.tcl $(VIEWS_DB) $(RCX_RULES)
	@echo "views: extracting the parasitics of $(VIEWS_DB)"
	$(call run_views,parasitics,VIEWS_STEP=parasitics VIEWS_CORNERS="$(VIEWS_CORNERS)" RCX_RULES=$(RCX_RULES),$(VIEWS_SPEF))
	$(call check_view,$(VIEWS_SPEF),^\*D_NET)

# Copy the functional constraints without input drivers
# write_timing_model adds the driving cell of the clock port to every arc, so the top would read
# hold from the model better than flat timing does. This run-time copy serves the timing models
# only, and the functional constraints are handed off as they stand.
$(VIEWS)/work/l1d_func_undriven.sdc: constraints/l1d_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "views: set_driving_cell is left in $@"; rm -f $@; exit 1; }

# Track the kit Liberty of each corner
$(VIEWS)/l1d_slow.lib: $(shell cat $(KIT)/slow.libs 2>/dev/null)
$(VIEWS)/l1d_typical.lib: $(shell cat $(KIT)/typical.libs 2>/dev/null)
$(VIEWS)/l1d_fast.lib: $(shell cat $(KIT)/fast.libs 2>/dev/null)

# Write each timing model in a session of its own
$(VIEWS)/l1d_%.lib: flow/views.tcl $(VIEWS_DB) $(VIEWS)/l1d_%.spef $(VIEWS)/work/l1d_func_undriven.sdc $(KIT)/%.libs
	@echo "views: writing the $* timing model"
	$(call run_views,timing_$*,VIEWS_STEP=timing VIEWS_CORNER=$* LIB_FILES="$$(cat $(KIT)/$*.libs)" \
	  VIEWS_SDC=$(VIEWS)/work/l1d_func_undriven.sdc,$@)
	$(call check_view,$@,related_pin)

# Copy the constraints and the netlist
$(VIEWS)/l1d.sdc: constraints/l1d_func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/l1d_shift.sdc: constraints/l1d_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/l1d.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
	$(call check_view,$@,^module l1d)

# Remove the views
views-clean:
	rm -rf $(VIEWS)
