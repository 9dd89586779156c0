# FUNCTIONAL ECO
# The RTL change and the bench cases that show its cause are a patch on a copy
# of the sources. The copy's own model writes the cases of the runs that the
# patch names on its first line.
ECO_CASE_RUNS = $(shell sed -n '1s/^# runs: //p' $(ECO_PATCH))
ECO_SOURCE_FILES = $(ECO_PATCH) scripts/eco_design.py design.json doc/interface.rst \
	$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*.hex)
$(eval $(call content_stamp,eco_source,$(ECO_SOURCE_FILES),))

$(ECO_DIR)/design.json: $(STAMP_DIR)/eco_source.sha
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests $(ECO_SOURCE)/doc
	@cp -r rtl tb model design.json $(ECO_SOURCE)/
	@cp -r tests/cases $(ECO_SOURCE)/tests/
	@cp doc/interface.rst $(ECO_SOURCE)/doc/
	patch -s -d $(ECO_SOURCE) -p1 < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 model/gen_cases.py --runs $(ECO_CASE_RUNS)
	python3 scripts/eco_design.py $(ECO_SOURCE) --out $@

# The patched copy with the wires of the rectification kept as nets
$(ECO_DIR)/annotated/stamp: $(ECO_DIR)/design.json $(ECO_RECTIFY) scripts/eco_annotate.py
	python3 scripts/eco_annotate.py $(ECO_SOURCE) --spec $(ECO_RECTIFY) --out $(ECO_DIR)/annotated
	@touch $@

# The patch at the change's own points, with its proof against the patched
# synthesis
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/points.txt $(LAYOUT_DIR)/7_eco.odb $(ECO_ANNOTATED_NETLIST) $(ECO_SYNTH_NETLIST) \
		$(ECO_RECTIFY) scripts/eco_rectify.py scripts/eco_cones.py scripts/netlist.py | eco-prerequisites
	python3 scripts/eco_rectify.py --spec $(ECO_RECTIFY) --lanes $(LANES) --points $< \
		--layout $(LAYOUT_DIR)/7_eco.v --old-registers $(SYNTH_DIR)/registers.tsv \
		--annotated $(ECO_ANNOTATED_NETLIST) --annotated-registers $(ECO_ANNOTATED_SYNTH_DIR)/registers.tsv \
		--new $(ECO_SYNTH_NETLIST) --new-registers $(ECO_SYNTH_DIR)/registers.tsv --macro fakeram7_64x256:rd_out \
		$(addprefix --liberty ,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)) --tcl $@ --summary $(ECO_DIR)/patch.json

# A wrong rectification must be refused by the proof (tests/cases/eco).
function-eco-case: $(ECO_DIR)/points.txt $(LAYOUT_DIR)/7_eco.odb $(ECO_ANNOTATED_NETLIST) $(ECO_SYNTH_NETLIST) | eco-prerequisites
	@mkdir -p $(ECO_DIR)/case
	$(call refused,python3 scripts/eco_rectify.py --spec tests/cases/eco/rectify_wrong_group.toml --lanes $(LANES) \
		--points $< --layout $(LAYOUT_DIR)/7_eco.v --old-registers $(SYNTH_DIR)/registers.tsv \
		--annotated $(ECO_ANNOTATED_NETLIST) --annotated-registers $(ECO_ANNOTATED_SYNTH_DIR)/registers.tsv \
		--new $(ECO_SYNTH_NETLIST) --new-registers $(ECO_SYNTH_DIR)/registers.tsv --macro fakeram7_64x256:rd_out \
		$(addprefix --liberty ,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)) --tcl $(ECO_DIR)/case/patch.tcl \
		--summary $(ECO_DIR)/case/patch.json,differ from the patched synthesis)

eco-source: $(ECO_DIR)/design.json

.PHONY: eco-source function-eco-case
