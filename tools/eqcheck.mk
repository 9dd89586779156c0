# EQUIVALENCE

# The checker refuses paths through symbolic links and inputs in its working
# folder, so each job runs in the real build folder with its inputs one level down.
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_WALL ?= 3600
EQCHECK_CLOCKS ?= clk axi_clk
EQCHECK_RESETS ?= rst_n: 0, axi_rst_n: 0
EQCHECK_RESET_CYCLES ?= 8
LAYOUT_NETLIST ?= $(BUILD)/layout/placed.v

-include $(KIT_DIR)/kit.mk

quoted = $(shell python3 -c 'import sys; print(", ".join(repr(word) for word in sys.argv[1:]))' $(1))

# reference from the RTL: job name, outputs left out, then the RTL files and
# the synthesis stages if not the design's own
define eqcheck_reference
	@echo "equivalence of the $(1) netlist in $(EQCHECK_DIR)/$(1)"
	@rm -rf $(EQCHECK_DIR)/$(1)
	@mkdir -p $(EQCHECK_DIR)/$(1)
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)) -G LANES=$(LANES) \
		$(addprefix --remove-port ,$(2)) --findings $(EQCHECK_DIR)/$(1)/ref.findings \
		-o $(EQCHECK_DIR)/$(1)/ref.v $(or $(3),$(DESIGN_FILES)) > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/$(1)/ref.log; exit 1; }
	@cp -r $(or $(4),$(SYNTH_DIR)/stages) $(EQCHECK_DIR)/$(1)/stages
endef

# job file from its template
define eqcheck_job
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@WALL@|$(EQCHECK_WALL)|" -e "s|@CLOCKS@|$(call quoted,$(EQCHECK_CLOCKS))|" \
		-e "s|@RESETS@|$(EQCHECK_RESETS)|" -e "s|@RESET_CYCLES@|$(EQCHECK_RESET_CYCLES)|" \
		-e "s|@LIBERTY@|$(call quoted,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS))|" \
		-e "s|@IGNORED@|$(call quoted,$(KIT_TAP_CELL) $(KIT_FILL_CELLS))|" \
		tools/eqcheck/$(1).yaml > $(EQCHECK_DIR)/$(1).yaml
endef

# job from its template, then the run; only exit 0 passes
define eqcheck_run
	$(call eqcheck_job,$(1))
	@cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config $(1).yaml > $(1)/eqcheck.out 2>&1; \
		status=$$?; grep -h "Verdict" $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out; exit $$status
endef

equivalence-synth: $(SYNTH_NETLIST)
	$(call eqcheck_reference,synth,)
	@cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/net.v
	$(call eqcheck_run,synth)

# The placed netlist has stitched chains, so scan_en is held low and the scan
# outputs are taken off both sides.
equivalence-layout: $(LAYOUT_NETLIST) $(SYNTH_NETLIST)
	$(call eqcheck_reference,layout,scan_out)
	@python3 tools/eqcheck/remove_outputs.py $(LAYOUT_NETLIST) $(EQCHECK_DIR)/layout/net.v $(TOP) scan_out
	$(call eqcheck_run,layout)

# FUNCTIONAL ECO
# The points whose logic the patch changes, from the released and the
# patched netlist compared register by register. Registers that only the patch
# has are cut out of both first, since unpaired registers leave every point
# undecided. A comparison stops at some differences, so the points found take
# their data from new inputs and the comparison runs again, until the two
# netlists agree.
ECO_POINT_ROUNDS ?= 20

$(ECO_DIR)/points.txt: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py tools/eqcheck/eco_points.py
	@rm -rf $(EQCHECK_DIR)/eco && mkdir -p $(EQCHECK_DIR)/eco
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@WALL@|$(EQCHECK_WALL)|" -e "s|@CLOCKS@|$(call quoted,$(EQCHECK_CLOCKS))|" \
		-e "s|@LIBERTY@|$(call quoted,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS))|" tools/eqcheck/eco_points.yaml > $(EQCHECK_DIR)/eco.yaml
	@echo "# Points whose logic differs between the released and the patched netlist" > $@.new
	@for round in $$(seq $(ECO_POINT_ROUNDS)); do \
	  python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --old-registers $(SYNTH_DIR)/registers.tsv \
		--new $(ECO_SYNTH_NETLIST) --new-registers $(ECO_SYNTH_DIR)/registers.tsv --free-points $@.new \
		--cut-old $(EQCHECK_DIR)/eco/released.v --cut-new $(EQCHECK_DIR)/eco/patched.v || exit 1; \
	  (cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config eco.yaml > eco/eqcheck_$$round.out 2>&1; echo $$? > eco/status); \
	  status=$$(cat $(EQCHECK_DIR)/eco/status); \
	  python3 tools/eqcheck/eco_points.py $(EQCHECK_DIR)/eco/report.json $$status >> $@.new || exit 1; \
	  [ $$status = 0 ] && break; \
	  [ $$round = $(ECO_POINT_ROUNDS) ] && { echo "points still differ after $$round rounds"; exit 1; }; \
	done; \
	[ $$(grep -vc '^#' $@.new) -gt 0 ] || { echo "the patched netlist equals the released one"; exit 1; }
	@mv $@.new $@
	@echo "$$(grep -vc '^#' $@) points changed"

# The layout after the functional ECO against the patched RTL, in two steps
# whose claims compose. Each step is mode replace: every run of its candidate
# from the reset acts as a run of its golden, with scan_en held low. The first
# step takes the patched RTL against the patched copy's synthesis, guided by
# that synthesis's stages. The second takes that synthesis against the ECO
# layout's netlist, whose registers keep the synthesis's names, so the search
# pairs them at once. Together they give the layout against the patched RTL.
equivalence-function-eco-synth: $(ECO_SYNTH_NETLIST)
	$(call eqcheck_reference,function_eco_synth,scan_out,$(ECO_DESIGN_FILES),$(ECO_SYNTH_DIR)/stages)
	@python3 tools/eqcheck/remove_outputs.py $(ECO_SYNTH_NETLIST) $(EQCHECK_DIR)/function_eco_synth/net.v $(TOP) scan_out
	$(call eqcheck_run,function_eco_synth)

# The netlists of both sides, scan outputs taken off: job name, then the
# layout netlist.
define eqcheck_eco_layout_inputs
	@rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)
	@echo "equivalence of the $(1) netlist in $(EQCHECK_DIR)/$(1)"
	@python3 tools/eqcheck/remove_outputs.py $(ECO_SYNTH_NETLIST) $(EQCHECK_DIR)/$(1)/golden.v $(TOP) scan_out
	@python3 tools/eqcheck/remove_outputs.py $(2) $(EQCHECK_DIR)/$(1)/net.v $(TOP) scan_out
endef

equivalence-function-eco-layout: $(ECO_LAYOUT_DIR)/8_function.v $(ECO_SYNTH_NETLIST)
	$(call eqcheck_eco_layout_inputs,function_eco_layout,$(ECO_LAYOUT_DIR)/8_function.v)
	$(call eqcheck_run,function_eco_layout)

equivalence-function-eco: equivalence-function-eco-synth equivalence-function-eco-layout

# Refusal case of the second step: the ECO layout's netlist with one cell of
# the new logic swapped for another of the same pins
# (tests/cases/eco/equivalence_swap.txt). The step must not pass, and its
# diagnosis must name points that differ. The search's share is cut to
# EQCHECK_CASE_SEARCH_S seconds, since the case only needs the refusal.
EQCHECK_CASE_SEARCH_S ?= 60

equivalence-function-eco-case: $(ECO_LAYOUT_DIR)/8_function.v $(ECO_SYNTH_NETLIST) tests/cases/eco/equivalence_swap.txt
	$(call eqcheck_eco_layout_inputs,function_eco_case,$(ECO_LAYOUT_DIR)/8_function.v)
	@python3 tools/eqcheck/swap_cell.py $(EQCHECK_DIR)/function_eco_case/net.v tests/cases/eco/equivalence_swap.txt
	$(call eqcheck_job,function_eco_case)
	@cd $$(realpath $(EQCHECK_DIR)) && EQCHECK_SEARCH_S=$(EQCHECK_CASE_SEARCH_S) eqcheck --config function_eco_case.yaml \
		> function_eco_case/eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" function_eco_case/eqcheck.out; \
		if [ $$status = 0 ]; then echo "FAIL: the swapped netlist passed"; exit 1; fi; \
		grep -q "diagnosis: points that differ" function_eco_case/eqcheck.out \
			|| { echo "FAIL: the swapped netlist was refused (exit $$status) without points that differ"; exit 1; }; \
		echo "PASS: the swapped netlist is refused (exit $$status): $$(grep -ho 'points that differ.*' function_eco_case/eqcheck.out | head -1 | cut -c1-160)"

# The layout against the patched RTL in one step, guided by the stages of
# both syntheses. It gave no answer within its budget on release 1.2's layout
# and is kept as a listed miss; equivalence-function-eco is the proof.
equivalence-function-eco-direct: $(ECO_LAYOUT_DIR)/8_function.v $(ECO_SYNTH_NETLIST)
	$(call eqcheck_reference,function_eco_direct,scan_out,$(ECO_DESIGN_FILES),$(ECO_SYNTH_DIR)/stages)
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/function_eco_direct/release_stages
	@python3 tools/eqcheck/remove_outputs.py $(ECO_LAYOUT_DIR)/8_function.v $(EQCHECK_DIR)/function_eco_direct/net.v $(TOP) scan_out
	$(call eqcheck_run,function_eco_direct)

.PHONY: equivalence-synth equivalence-layout equivalence-function-eco equivalence-function-eco-synth \
	equivalence-function-eco-layout equivalence-function-eco-case equivalence-function-eco-direct
