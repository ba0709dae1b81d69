# LAYOUT MARKS
# Pictures for the documents, drawn from a routed DEF: the spare groups and decap of a layout, and
# the wires of a metal change with the spare cells that it takes into use. Both targets name their
# inputs through variables, so that asking for a picture never starts a rebuild, for example
#   make spare-picture MARKS_DEF=build/twine_lis/6_final.def MARKS_OUT=doc/twine_lis_spares.png
MARKS_WIDTH ?= 1600
MARKS_LEFS = $(CELL_LEF) $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
marks = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_marks.py -rd def_file=$(MARKS_DEF) \
  -rd out=$(MARKS_OUT) -rd lefs="$(MARKS_LEFS)" -rd width=$(MARKS_WIDTH)

.PHONY: spare-picture metal-picture

spare-picture:
	@test -n "$(MARKS_DEF)" -a -n "$(MARKS_OUT)" \
	  || { echo "spare-picture: set MARKS_DEF and MARKS_OUT"; exit 1; }
	@mkdir -p $(dir $(MARKS_OUT))
	$(marks) -rd mode=spares

metal-picture:
	@test -n "$(MARKS_DEF)" -a -n "$(MARKS_NETS)" -a -n "$(MARKS_OUT)" \
	  || { echo "metal-picture: set MARKS_DEF, MARKS_NETS and MARKS_OUT"; exit 1; }
	@mkdir -p $(dir $(MARKS_OUT))
	$(marks) -rd mode=nets -rd nets=$(MARKS_NETS)
