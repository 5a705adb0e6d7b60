# Batch table alone against its own model of the reserved and in-flight state of all 192 IDs: fills of the whole
# table with responses held back, churn with long and short round trips, drains, takes of every free ID without a
# send, and resets of 8 and 11 cycles in each of these. The bad cases are the two mutants of the table that survive
# the top-level testbench, made in a copy of the RTL. The first inverts the reserved bit of ID 118 in the free ID
# search, so that ID is never offered again. The second drops the clear of ID 169 (ID group 10), so its in-flight
# bits never clear.
BATCH_TABLE_TB := rtl/rau_pkg.sv rtl/rau_rf64x64.sv rtl/rau_clock_gate.sv tb/fakeregfile_64x64.sv $(SIM)/cells.v \
  tests/batch_table/rau_batch_table_tb.sv
.PHONY: check-batch-table check-batch-table-reserved-bad check-batch-table-group-clear-bad
check-batch-table: $(BATCH_TABLE_TB) rtl/rau_batch_table.sv
	rm -rf $(BUILD)/batch_table && mkdir -p $(BUILD)/batch_table
	$(call netlist_sim,$(BUILD)/batch_table/sim.log,$(BATCH_TABLE_TB) rtl/rau_batch_table.sv,rau_batch_table_tb) \
	  || (tail -20 $(BUILD)/batch_table/sim.log; exit 1)
	grep '^batch_table: PASS' $(BUILD)/batch_table/sim.log
check-batch-table-reserved-bad: $(BATCH_TABLE_TB) rtl/rau_batch_table.sv tests/cases/batch_table_reserved_pick.sed
	rm -rf $(BUILD)/batch_table_reserved_bad && mkdir -p $(BUILD)/batch_table_reserved_bad
	sed -f tests/cases/batch_table_reserved_pick.sed rtl/rau_batch_table.sv \
	  > $(BUILD)/batch_table_reserved_bad/rau_batch_table.sv
	test $$(diff rtl/rau_batch_table.sv $(BUILD)/batch_table_reserved_bad/rau_batch_table.sv | grep -c '^>') -eq 1
	grep -q 'candidate\[id\] = (!reserved\[id\] ^ (id == 118)) &&' $(BUILD)/batch_table_reserved_bad/rau_batch_table.sv
	! $(call netlist_sim,$(BUILD)/batch_table_reserved_bad/sim.log,$(BATCH_TABLE_TB) \
	  $(BUILD)/batch_table_reserved_bad/rau_batch_table.sv,rau_batch_table_tb)
	grep -m 1 '^batch_table: FAIL free in the cycle before but no ID offered, ID 118,' \
	  $(BUILD)/batch_table_reserved_bad/sim.log
check-batch-table-group-clear-bad: $(BATCH_TABLE_TB) rtl/rau_batch_table.sv tests/cases/batch_table_group_clear.sed
	rm -rf $(BUILD)/batch_table_group_clear_bad && mkdir -p $(BUILD)/batch_table_group_clear_bad
	sed -f tests/cases/batch_table_group_clear.sed rtl/rau_batch_table.sv \
	  > $(BUILD)/batch_table_group_clear_bad/rau_batch_table.sv
	test $$(diff rtl/rau_batch_table.sv $(BUILD)/batch_table_group_clear_bad/rau_batch_table.sv | grep -c '^>') -eq 1
	grep -q "bt_clear_id == 8'(16 \* group + k) && 8'(16 \* group + k) != 8'd169) begin" \
	  $(BUILD)/batch_table_group_clear_bad/rau_batch_table.sv
	! $(call netlist_sim,$(BUILD)/batch_table_group_clear_bad/sim.log,$(BATCH_TABLE_TB) \
	  $(BUILD)/batch_table_group_clear_bad/rau_batch_table.sv,rau_batch_table_tb)
	grep -m 1 '^batch_table: FAIL in-flight lookup of flit [01] reads 1, model 0, ID 169,' \
	  $(BUILD)/batch_table_group_clear_bad/sim.log
