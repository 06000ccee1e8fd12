# Tile equivalence

EQUIV_DIR    = $(RESULTS_DIR)/equiv
EQUIV_BUDGET = 600
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(LIB_FILES))))

# Prove the placed netlist equal to the RTL
# The chains exist only in the layout, so scan_out is taken off the reference and off a copy of the netlist, and scan_en is held at 0. The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with its inputs in in/.
define equiv_lane
	@test -s $(RESULTS_DIR)/4_place.v || { echo "equiv: no placed netlist $(RESULTS_DIR)/4_place.v"; exit 1; }
	@test -d $(RESULTS_DIR)/1_synth_stages || { echo "equiv: no synthesis stages"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from the RTL"
	@gatesyn ref --top $(DESIGN_NAME) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(LIB_FILES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(VERILOG_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; echo "equiv: no reference"; exit 1; }
	@echo "equiv: placed netlist without scan_out"
	@perl -0777 -pe 's/,\s*scan_out\)/)/; s/\(\s*scan_out,\s*/(/; s/,\s*scan_out,/,/; s/^(\s*)output(\s+\[\d+:0\]\s+)scan_out;/$$1wire$$2scan_out;/m' \
	  $(RESULTS_DIR)/4_place.v > $(EQUIV_DIR)/in/netlist.v
	@grep -q '^ *wire \[[0-9]*:0\] scan_out;' $(EQUIV_DIR)/in/netlist.v || { echo "equiv: scan_out is still a port of the netlist copy"; exit 1; }
	@cp -r $(RESULTS_DIR)/1_synth_stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(NUM_CORES)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv_lane.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving, log in $(EQUIV_DIR)/run.log"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | sed 's/.*Verdict/equiv: verdict/' | cut -c1-160; \
	  if [ $$status -ne 0 ]; then tail -n 15 run.log; echo "equiv: FAILED, exit $$status"; exit 1; fi; \
	  echo "equiv: placed netlist equal to the RTL"
endef
