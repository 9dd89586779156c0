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

# The new logic in front of each changed point, for the layout
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/points.txt $(LAYOUT_DIR)/7_eco.odb scripts/eco_cones.py scripts/netlist.py
	python3 scripts/eco_cones.py --points $< --new $(ECO_SYNTH_NETLIST) --new-registers $(ECO_SYNTH_DIR)/registers.tsv \
		--old-registers $(SYNTH_DIR)/registers.tsv --macro fakeram7_64x256:rd_out --layout $(LAYOUT_DIR)/7_eco.v \
		$(addprefix --liberty ,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)) --tcl $@ --summary $(ECO_DIR)/patch.json

eco-source: $(ECO_DIR)/design.json

.PHONY: eco-source
