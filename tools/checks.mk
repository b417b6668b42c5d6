# scan shift: cell models carry no delays, and the file list comes last
SCAN_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 4 --top scan_tb -f
SCAN_MACRO_MODELS := tb/cells/fakeram7_2048x39.sv tb/cells/fakeram_256x128.sv

# four-state reset check, on the RTL with the models of the kit cells it instantiates
XPROP_MODELS := tb/cells/ICGx2_ASAP7_75t_L.sv tb/cells/ICGx8DC_ASAP7_75t_L.sv tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv $(SCAN_MACRO_MODELS)
XPROP_CASE_MODELS := tb/cells/ICGx2_ASAP7_75t_L.sv tb/cells/ICGx8DC_ASAP7_75t_L.sv tests/cases/xprop/DFFASRHQNx1_ASAP7_75t_L.sv $(SCAN_MACRO_MODELS)

check-xprop:
	@mkdir -p $(CHECK_BUILD)/xprop
	$(SIM) sim $(RTL_FILES) $(XPROP_MODELS) tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
	  > $(CHECK_BUILD)/xprop/sim.log 2>&1 || { grep -v 'warning' $(CHECK_BUILD)/xprop/sim.log | tail -8; exit 1; }
	grep '^XCHECK PASS' $(CHECK_BUILD)/xprop/sim.log
