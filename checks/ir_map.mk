# ======================================================================
# ir_map.mk : picture of the top level's static IR drop
# ======================================================================

CHECKS_OUT ?= $(BUILD)/checks
PYTHON     ?= python3

.PHONY: picture-ir-neuquen_hje picture-ir-fault

# ---------------------------------------------------------------- inputs
IR_MAP_RUN   ?= $(BUILD)/signoff/neuquen_hje/ir
IR_MAP_DEF   ?= $(BUILD)/neuquen_hje/final.def
IR_MAP_BUMPS ?= flow/neuquen_hje/bumps.toml
IR_MAP_LEFS  ?= $(BUILD)/table_partition/views/table_partition.lef \
                $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef fakeram7_64x256.lef)
IR_MAP_PNG   ?= doc/images/neuquen_hje_ir.png

IR_MAP_INPUTS = --def $(IR_MAP_DEF) --bumps $(IR_MAP_BUMPS) --lef $(IR_MAP_LEFS)

# ---------------------------------------------------------------- picture
picture-ir-neuquen_hje:
	@mkdir -p $(dir $(IR_MAP_PNG))
	$(PYTHON) checks/ir_map.py $(IR_MAP_RUN) -o $(IR_MAP_PNG) $(IR_MAP_INPUTS)

# A VDD result cut off in the middle of a row must fail and leave no picture.
IR_MAP_FAULT = $(CHECKS_OUT)/faults/ir_map

picture-ir-fault:
	rm -rf $(IR_MAP_FAULT)
	mkdir -p $(IR_MAP_FAULT)
	cp $(IR_MAP_RUN)/VDD.log $(IR_MAP_RUN)/VSS.log $(IR_MAP_RUN)/VSS.voltage.csv $(IR_MAP_FAULT)/
	head -n 5000 $(IR_MAP_RUN)/VDD.voltage.csv | head -c -10 > $(IR_MAP_FAULT)/VDD.voltage.csv
	! $(PYTHON) checks/ir_map.py $(IR_MAP_FAULT) -o $(IR_MAP_FAULT)/ir.png $(IR_MAP_INPUTS) > $(IR_MAP_FAULT)/ir_map.txt 2>&1
	cat $(IR_MAP_FAULT)/ir_map.txt
	grep -q "^error: .*VDD.voltage.csv ends in a partial row" $(IR_MAP_FAULT)/ir_map.txt
	test ! -e $(IR_MAP_FAULT)/ir.png
