# HAND-OFF VIEWS
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss tt ff
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs

# A scan_shift model came out the same as the functional one to the fifth
# digit, because scan_en is constant in both modes and the flops' data and scan
# checks are timed in both, so only the functional mode is written.
VIEWS_MODES := func

# The layout files are hashed, never made prerequisites, so that make does not
# try to rebuild a layout folder that the views only read.
VIEWS_LAYOUT = $(addprefix $(LAYOUT_DIR)/,7_eco.odb final.def final.gds geometry.tcl)
$(eval $(call content_stamp,views,flow/views.tcl $(VIEWS_MODES:%=constraints/%.sdc) $(VIEWS_LAYOUT),$(LAYOUT_DIR) $(VIEWS_THREADS)))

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
VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEWS_LIB := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_$(mode)_%.lib))
VIEWS_FILES = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_DIR)/$(TOP).gds \
	$(VIEWS_SDC) $(VIEWS_SPEF) $(VIEWS_LIB)

$(VIEWS_DIR)/layout.ok: $(STAMP_DIR)/views.sha
	@for file in $(VIEWS_LAYOUT); do \
	  [ -f $$file ] || { echo "views: $$file is missing, so the layout is not finished"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	@touch $@

# The models are made from the SDC less its set_driving_cell lines, because
# OpenROAD's write_timing_model counts the driving cell into every arc. The
# router's own writer gave the same file with them.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/layout.ok
	grep -v '^set_driving_cell' constraints/$*.sdc > $@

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
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_DIR)/$(TOP)_$(1).sdc
	$$(call views_step,$$(VIEWS_LAYPNR),model,model_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/layout.ok
	cp $(LAYOUT_DIR)/final.gds $@

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) > $(notdir $@)
	@cat $@
