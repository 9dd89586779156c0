# WIRE RC
# Extraction as sign-off does it, in the open OpenROAD, which reads the final
# DEF. The timing and the estimates run in the router, on its own databases.
RC_LAYOUT   ?= $(BUILD)/layout
RC_DIR      ?= $(BUILD)/rc/$(notdir $(RC_LAYOUT))
RC_THREADS  ?= 4
RC_PATHS    ?= 500
RC_NAME     ?= $(notdir $(RC_LAYOUT))
RC_LAYER_RC ?= $(KIT_DIR)/layer_rc.tcl

RC_LAYPNR = KIT_TCL=$(LAYOUT_KIT) LAYOUT_DIR=$(RC_DIR) SDC=$(LAYOUT_SDC) THREADS=$(RC_THREADS) RC_OUT=$(RC_DIR) \
	laypnr -no_splash -threads $(RC_THREADS) -exit

$(RC_DIR)/extracted.spef: $(RC_LAYOUT)/7_eco.odb scripts/rc_correlation.tcl $(LAYOUT_KIT)
	@mkdir -p $(RC_DIR)
	RC_STEP=extract KIT_TCL=$(LAYOUT_KIT) RC_DEF=$(RC_LAYOUT)/final.def RC_OUT=$(RC_DIR) \
		openroad -no_splash -no_init -threads 1 -exit scripts/rc_correlation.tcl > $(RC_DIR)/extract.log 2>&1 \
		|| { tail -20 $(RC_DIR)/extract.log; exit 1; }

$(RC_DIR)/extracted.tsv: $(RC_DIR)/extracted.spef $(RC_LAYOUT)/7_eco.odb $(LAYOUT_SDC)
	RC_STEP=extracted RC_FINAL_DB=$(RC_LAYOUT)/7_eco.odb RC_PATHS=$(RC_PATHS) \
		$(RC_LAYPNR) -log $(RC_DIR)/extracted.log scripts/rc_correlation.tcl > /dev/null \
		|| { tail -20 $(RC_DIR)/extracted.log; exit 1; }

# Estimated delays of the same wire arcs, with a given layer RC script.
rc_estimate = RC_STEP=estimated RC_ROUTED_DB=$(RC_LAYOUT)/5_route.odb RC_LAYER_RC=$(1) RC_ESTIMATED=$(2) \
	$(RC_LAYPNR) -log $(2:.tsv=.log) scripts/rc_correlation.tcl > /dev/null \
	|| { tail -20 $(2:.tsv=.log); exit 1; }

# Fits the layer RC to the extraction and rewrites scripts/layer_rc.json.
rc-fit: $(RC_DIR)/extracted.spef $(LAYOUT_KIT)
	RC_STAGE=capacitance RC_ROUTED_DB=$(RC_LAYOUT)/5_route.odb \
		$(RC_LAYPNR) -log $(RC_DIR)/fit_capacitance.log scripts/rc_fit.tcl > /dev/null
	python3 scripts/rc_fit.py capacitance --extracted $< --shares $(RC_DIR) --out $(RC_DIR)/capacitance.json
	RC_STAGE=resistance RC_CAPACITANCE=$(RC_DIR)/capacitance.tcl RC_ROUTED_DB=$(RC_LAYOUT)/5_route.odb \
		$(RC_LAYPNR) -log $(RC_DIR)/fit_resistance.log scripts/rc_fit.tcl > /dev/null
	python3 scripts/rc_fit.py resistance --extracted $< --shares $(RC_DIR) --capacitance $(RC_DIR)/capacitance.json \
		--kit $(KIT_DIR)/kit.json --platform-rc $(KIT_PLATFORM)/setRC.tcl --layout $(RC_NAME) --out scripts/layer_rc.json

.PHONY: rc-fit
