# equivalence of a top whose hardened blocks are black boxes (EQUIV_BLOCKS):
# netlist, synthesis stages, work folder, then the block pins (MASTER:PIN) that
# the copy of the netlist ties low as the RTL does. The stages name the blocks
# without a definition, so each copy of a stage gets the reference's box
# declarations, without which the search runs with no stage as a hint.
define equivalence_boxes
	rm -rf $(3)
	mkdir -p $(3)/in/stages
	$(REFERENCE) $(3)/in/reference.v > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
	test -s $(3)/in/reference.v.boxes || { echo "equivalence: the reference wrote no box declarations"; exit 1; }
	python3 tools/strip_port.py $(1) $(3)/in/netlist.v $(EQUIV_SCAN_OUT)
	$(if $(strip $(4)),python3 scripts/tie_block_pins.py $(3)/in/netlist.v $(3)/in/netlist.v $(4))
	for file in $(2)/*; do \
	  case $$file in \
	    *.v) { cat $$file; echo; grep -v '^/\*' $(3)/in/reference.v.boxes; } > $(3)/in/stages/$${file##*/} ;; \
	    *) cp $$file $(3)/in/stages/ ;; \
	  esac; \
	done
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@RESETS@|$(EQUIV_RESETS)|" \
	  -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|" tools/equiv.yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; exit $$status; }
endef
