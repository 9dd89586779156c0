# HAND-OFF VIEWS
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss tt ff
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs

# A scan_shift model came out the same as the functional one to the fifth
# digit, because scan_en is constant in both modes and the flops' data and scan
# checks are timed in both, so only the functional mode is written. Both
# modes get their SDC.
VIEWS_MODES := func
VIEWS_SDC_MODES := func scan_shift
VIEWS_ARRIVAL_DIR := $(VIEWS_DIR)/arrival
VIEWS_KIT_DIR := $(VIEWS_DIR)/kit

# The layout files are hashed, never made prerequisites, so that make does not
# try to rebuild a layout folder that the views only read.
VIEWS_LAYOUT = $(addprefix $(LAYOUT_DIR)/,7_eco.odb final.def final.gds geometry.tcl)
VIEWS_SCRIPTS = flow/views.tcl scripts/clock_report.tcl scripts/plain_sdc.py scripts/sdc_readback.py \
	scripts/liberty_check.py
$(eval $(call content_stamp,views,$(VIEWS_SCRIPTS) $(VIEWS_SDC_MODES:%=constraints/%.sdc) $(VIEWS_LAYOUT),$(LAYOUT_DIR) $(VIEWS_THREADS)))

VIEWS_ENVIRONMENT = KIT_TCL=$(LAYOUT_KIT) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	THREADS=$(VIEWS_THREADS) VIEWS_CORNERS="$(VIEWS_CORNERS)"
VIEWS_LAYPNR = laypnr -no_splash -threads $(VIEWS_THREADS) -exit

# Runs one step of flow/views.tcl: tool, step, log name, then more settings.
define views_step
	@mkdir -p $(VIEWS_LOG_DIR)
	@start=$$(date +%s); \
	$(VIEWS_ENVIRONMENT) VIEWS_STEP=$(2) $(4) $(1) flow/views.tcl > $(VIEWS_LOG_DIR)/$(3).log 2>&1 \
		|| { tail -20 $(VIEWS_LOG_DIR)/$(3).log; exit 1; }; \
	echo "views $(3): $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_LOG_DIR)/$(3).log
endef

VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_SDC_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_$(mode)_%.sdc))
VIEWS_LIB := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_$(mode)_%.lib))
VIEWS_KIT := $(addprefix $(VIEWS_KIT_DIR)/,approved_cells.txt dont_use.txt synth_dont_use.txt layer_rc.tcl layer_rc.json \
	margins.tcl margins.json)
VIEWS_FILES = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_DIR)/$(TOP).gds \
	$(VIEWS_SDC) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_KIT)
VIEWS_READBACKS := $(patsubst $(VIEWS_DIR)/$(TOP)_%.sdc,$(VIEWS_LOG_DIR)/readback_%.ok,$(VIEWS_SDC))

$(VIEWS_DIR)/layout.ok: $(STAMP_DIR)/views.sha
	@for file in $(VIEWS_LAYOUT); do \
	  [ -f $$file ] || { echo "views: $$file is missing, so the layout is not finished"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	@touch $@

# CONSTRAINTS AS DELIVERED
# Sign-off's SDC places the port budgets against the mean clock arrival with a
# helper of its own, which no chip flow has. The arrivals are measured with the
# same helper on the extracted layout, one session for each mode and corner,
# and each delivered SDC holds one corner's arrivals as numbers. One file for
# all corners would put hold at SS about 100 ps under sign-off's at the inputs.
define views_arrival
$(VIEWS_ARRIVAL_DIR)/$(1)_$(2).tsv: $(VIEWS_DIR)/$(TOP)_$(2).spef constraints/$(1).sdc
	@mkdir -p $(VIEWS_ARRIVAL_DIR)
	$$(call views_step,$(VIEWS_LAYPNR),arrival,arrival_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=constraints/$(1).sdc VIEWS_ARRIVAL=$$@)

# The SDC also leaves out the set_driving_cell lines, because OpenROAD's
# write_timing_model counts the driving cell into every arc. The router's own
# writer gave the same model with them.
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc: $(VIEWS_ARRIVAL_DIR)/$(1)_$(2).tsv
	python3 scripts/plain_sdc.py constraints/$(1).sdc --arrival $$< --out $$@
endef
$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_arrival,$(mode),$(corner)))))

# Each SDC is read in a fresh OpenSTA session against the delivered netlist
# and the kit's libraries, and any warning fails it. The netlist's decaps have
# no timing view and the libraries no supply pins, so only those may stay
# unlinked.
SDC_READBACK = python3 scripts/sdc_readback.py --netlist $(VIEWS_DIR)/$(TOP).pg.v --top $(TOP) \
	$(addprefix --liberty ,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)) --physical-only 'DECAP*' --supply VDD --supply VSS

$(VIEWS_LOG_DIR)/readback_%.ok: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).pg.v
	@mkdir -p $(VIEWS_LOG_DIR)
	@$(SDC_READBACK) $< --log $(VIEWS_LOG_DIR)/readback_$*.log
	@touch $@

views-sdc: $(VIEWS_READBACKS)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pg.v &: $(VIEWS_DIR)/layout.ok $(LAYOUT_KIT)
	$(call views_step,$(VIEWS_LAYPNR),abstract,abstract)

# OpenRCX in OpenROAD extracts, as in sign-off. The router's own extraction read
# 8% more total capacitance than sign-off on the same layout (15% per net at the
# median), and OpenROAD can't read the router's database, so this step starts
# from the DEF.
$(VIEWS_SPEF) &: $(VIEWS_DIR)/layout.ok $(LAYOUT_KIT)
	$(call views_step,openroad -no_splash -threads 1 -exit,parasitics,parasitics,THREADS=1)

# One session for each mode and corner.
define views_model
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_LOG_DIR)/readback_$(1)_$(2).ok
	$$(call views_step,$$(VIEWS_LAYPNR),model,model_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# MODELS AGAINST THE BLOCK
# Each model's port arcs are compared with OpenSTA's timing of the delivered
# netlist, on the same SPEF and under the same SDC, in one session a corner.
views_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
VIEWS_LIBERTY_CHECKS := $(patsubst $(VIEWS_DIR)/$(TOP)_%.lib,$(VIEWS_LOG_DIR)/liberty_%.ok,$(VIEWS_LIB))

define views_liberty_check
$(VIEWS_LOG_DIR)/liberty_$(1)_$(2).ok: $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(VIEWS_DIR)/$(TOP).pg.v
	python3 scripts/liberty_check.py $$< --sdc $(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc --spef $(VIEWS_DIR)/$(TOP)_$(2).spef \
		--netlist $(VIEWS_DIR)/$(TOP).pg.v --top $(TOP) --threads $(VIEWS_THREADS) \
		$$(addprefix --cell-liberty ,$$(KIT_LIBS_$(call views_upper,$(2))) $$(KIT_MACRO_LIBS)) \
		--log $(VIEWS_LOG_DIR)/liberty_$(1)_$(2).log --table $(VIEWS_LOG_DIR)/liberty_$(1)_$(2).tsv
	@touch $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_check,$(mode),$(corner)))))

views-liberty: $(VIEWS_LIBERTY_CHECKS)

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/layout.ok
	cp $(LAYOUT_DIR)/final.gds $@

# KIT SET-UP
# The cell lists, the fitted layer RC and the stage margins, for a block that
# takes over the flow on this node.
$(VIEWS_KIT_DIR)/%: $(VIEWS_DIR)/layout.ok $(KIT_DIR)/kit.tcl
	@mkdir -p $(VIEWS_KIT_DIR)
	cp $(KIT_DIR)/$* $@

$(VIEWS_KIT_DIR)/layer_rc.json: $(VIEWS_DIR)/layout.ok scripts/layer_rc.json
	@mkdir -p $(VIEWS_KIT_DIR)
	cp scripts/layer_rc.json $@

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) $(VIEWS_READBACKS) $(VIEWS_LIBERTY_CHECKS)
	cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES)) > $(notdir $@)
	@cat $@

.PHONY: views-sdc views-liberty
