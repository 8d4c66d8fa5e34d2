# equivalence of the routed ECO netlist with its synthesized netlist, by yosys and ABC
EQUIV_ROUTED      ?= $(ECO_LAYOUT)/final.v
EQUIV_SYNTHESIZED ?= $(ECO_NETLIST)
EQUIV_DIR         ?= build/netlist_equiv
EQUIV_LIB_DIR     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS   ?= $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
                     $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_MACRO_LIBS ?= $(EQUIV_LIB_DIR)/fakeram7_128x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib
EQUIV_TIMEOUT     ?= 1200
EQUIV_OPTIONS     ?=

# fault for the bad case: the AND4 of apb_penable and apb_pwrite becomes an OR4
EQUIV_FAULT_CELL ?= eco_cell_17
EQUIV_FAULT_FROM ?= AND4x1_ASAP7_75t_R
EQUIV_FAULT_TO   ?= OR4x1_ASAP7_75t_R

# The sequential cells (flops, clock gates, lockup latches) come from
# scripts/netlist_equiv_cells.v, because read_liberty rejects the statetable of ICGx1.
netlist_equiv = timeout $(EQUIV_TIMEOUT) scripts/netlist_equiv.sh $(EQUIV_OPTIONS) \
  -l "$(strip $(EQUIV_CELL_LIBS))" -m "$(EQUIV_MACRO_LIBS)"

.PHONY: equiv-eco-netlists equiv-eco-netlists-bad
equiv-eco-netlists: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(EQUIV_DIR)/good
	@$(netlist_equiv) -w $(EQUIV_DIR)/good $(EQUIV_ROUTED) $(EQUIV_SYNTHESIZED) > $(EQUIV_DIR)/good.log 2>&1; \
	status=$$?; cat $(EQUIV_DIR)/good.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'netlist_equiv: EQUIVALENT' $(EQUIV_DIR)/good.log; then \
	  echo "equiv-eco-netlists: failed with status $$status, see $(EQUIV_DIR)/good.log"; exit 1; fi

# The bad case must end on ABC's verdict of a difference, not on a crash or a time-out.
equiv-eco-netlists-bad: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(EQUIV_DIR)/bad
	@sed -E 's/^( *)$(EQUIV_FAULT_FROM) $(EQUIV_FAULT_CELL) /\1$(EQUIV_FAULT_TO) $(EQUIV_FAULT_CELL) /' $(EQUIV_ROUTED) > $(EQUIV_DIR)/bad/final_fault.v
	@count=$$(grep -cE '^ *$(EQUIV_FAULT_TO) $(EQUIV_FAULT_CELL) ' $(EQUIV_DIR)/bad/final_fault.v); \
	if [ "$$count" != 1 ]; then echo "equiv-eco-netlists-bad: $(EQUIV_FAULT_CELL) not found once as $(EQUIV_FAULT_FROM)"; exit 1; fi
	@$(netlist_equiv) -w $(EQUIV_DIR)/bad $(EQUIV_DIR)/bad/final_fault.v $(EQUIV_SYNTHESIZED) > $(EQUIV_DIR)/bad.log 2>&1; \
	status=$$?; cat $(EQUIV_DIR)/bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^Networks are NOT EQUIVALENT' $(EQUIV_DIR)/bad/abc.log; then \
	  echo "equiv-eco-netlists-bad: the planted fault was not reported (status $$status)"; exit 1; fi; \
	echo "equiv-eco-netlists-bad: the fault in $(EQUIV_FAULT_CELL) was found"
