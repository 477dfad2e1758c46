# Scan shift and four-state reset simulations

# Both need yosys with read_slang and Verilator 5, and xsim needs Icarus
# Verilog (apt-get install -y iverilog).

.PHONY: scan-sim xsim

SIM_WORK ?= $(B)/scanwork
SIM_THREADS ?= 2

# Scan shift through every chain of a routed level. The top's chains run
# through the partitions, so the top also reads their netlists.
LEVEL ?= tiq_cluster
NETLIST ?= $(call results,$(LEVEL))/6_final.v
SCAN_BLOCKS ?= $(if $(filter tiq_top,$(LEVEL)),$(foreach P,$(PARTITIONS),$(call results,$(P))/6_final.v))
SCAN_LIBERTY = $(foreach V,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(V)_SS_nldm_2*.lib*))

scan-sim:
	@mkdir -p $(SIM_WORK)/scan_$(LEVEL)
	@echo "== $(LEVEL): scan shift simulation of $(NETLIST)"
	@{ python3 scripts/scan_shift.py --top $(LEVEL) \
	  $(foreach N,$(NETLIST) $(SCAN_BLOCKS),--netlist $(N)) \
	  $(foreach L,$(SCAN_LIBERTY),--liberty $(L)) \
	  --model scripts/clock_gate_model.v --model model/fakeregfile_32x46.v \
	  --testbench scripts/scan_shift_tb.sv --work $(SIM_WORK)/scan_$(LEVEL) --threads $(SIM_THREADS); \
	  echo $$? > $(SIM_WORK)/scan_$(LEVEL)/status; } 2>&1 | tee $(SIM_WORK)/scan_$(LEVEL)/scan_sim.log; \
	  exit $$(cat $(SIM_WORK)/scan_$(LEVEL)/status)

# Four-state simulation of the top's RTL from reset. XSIM_RTL can name a
# copy of rtl/ to run instead.
XSIM_RTL ?= rtl

xsim:
	@mkdir -p $(SIM_WORK)/xsim
	@echo "== tiq_top: four-state reset simulation of $(XSIM_RTL)"
	@{ XSIM_RTL=$(XSIM_RTL) XSIM_WORK=$(SIM_WORK)/xsim sh scripts/xsim.sh; \
	  echo $$? > $(SIM_WORK)/xsim/status; } 2>&1 | tee $(SIM_WORK)/xsim/xsim_run.log; \
	  exit $$(cat $(SIM_WORK)/xsim/status)
