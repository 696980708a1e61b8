# Equivalence of a netlist with the RTL: the placed one by default, the final
# one with make equiv-final. The checker takes no path through a link and no
# input in its own folder, so it runs in the real folder with its inputs in in/.
EQUIV_RUN ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/3_place.v
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(NLDM)/fakeram7_256x32.lib $(NLDM)/fakeram_256x128.lib
EQUIV_RTL ?= $(RTL)
EQUIV_STAGES ?= $(BUILD)/stages

# equiv-given: the netlist and RTL as given, for a metal-only change's netlist
# against its changed RTL, with that RTL's synthesis stages as hints and its
# spare flops renamed after the registers that they stand for (EQUIV_RENAME)
.PHONY: equiv-given
equiv: $(EQUIV_NETLIST)
	$(MAKE) --no-print-directory equiv-given

equiv-given:
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	$(SYNTH_REF) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(EQUIV_RTL)
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_RUN)/in/net.v scan_out $(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME))
	cp -r $(EQUIV_STAGES) $(EQUIV_RUN)/in/stages
	sed -e 's#@NLDM@#$(NLDM)#' -e 's#@THREADS@#$(THREADS)#' $(EQUIV_JOB) > $(EQUIV_RUN)/job.yaml
	@cd $$(readlink -f $(EQUIV_RUN)) && $(EQUIV) job.yaml 2>&1 | tee run.log \
	  || { echo "FAIL: $(EQUIV_NETLIST) was not proved equal to the RTL ($(EQUIV_RUN)/run.log)"; exit 1; }

.PHONY: equiv-final
equiv-final: $(BUILD)/6_final.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_RUN=$(BUILD)/equiv_final
