# The sixteen queue macros behind their wrapper: every row of every queue, reads at the edge that writes their row,
# and write inputs that settle after the falling edge. The bad case clocks the writes of queue macro 10 on the falling
# edge (sign-off's mutant of that pin survives the locked testbench, because the block never reads a row at the
# edge that writes it), and the read at the writing edge must then return the new word.
.PHONY: check-queues check-queues-write-clock-bad
QUEUES_TB := tb/fakeregfile_64x64.sv tests/queues/rau_queues_tb.sv
check-queues: $(QUEUES_TB) rtl/rau_queues.sv rtl/rau_rf64x64.sv
	rm -rf $(BUILD)/queues && mkdir -p $(BUILD)/queues
	$(call netlist_sim,$(BUILD)/queues/sim.log,$(QUEUES_TB) rtl/rau_queues.sv rtl/rau_rf64x64.sv,rau_queues_tb) \
	  || (tail -20 $(BUILD)/queues/sim.log; exit 1)
	grep '^queues: PASS' $(BUILD)/queues/sim.log
QUEUES_BAD := tests/cases/queues_write_clock_inverted.sed
check-queues-write-clock-bad: $(QUEUES_TB) rtl/rau_queues.sv rtl/rau_rf64x64.sv $(QUEUES_BAD)
	rm -rf $(BUILD)/queues_write_clock_bad && mkdir -p $(BUILD)/queues_write_clock_bad
	sed -f $(QUEUES_BAD) rtl/rau_queues.sv > $(BUILD)/queues_write_clock_bad/rau_queues.sv
	sed -f $(QUEUES_BAD) rtl/rau_rf64x64.sv > $(BUILD)/queues_write_clock_bad/rau_rf64x64.sv
	test $$(diff rtl/rau_queues.sv $(BUILD)/queues_write_clock_bad/rau_queues.sv | grep -c '^>') -eq 1
	test $$(diff rtl/rau_rf64x64.sv $(BUILD)/queues_write_clock_bad/rau_rf64x64.sv | grep -c '^>') -eq 2
	! $(call netlist_sim,$(BUILD)/queues_write_clock_bad/sim.log,$(QUEUES_TB) \
	  $(BUILD)/queues_write_clock_bad/rau_queues.sv $(BUILD)/queues_write_clock_bad/rau_rf64x64.sv,rau_queues_tb)
	grep -m 1 '^queues: FAIL .*queue 10 row [0-9]* read in cycle [0-9]*, the cycle of its write, returns' \
	  $(BUILD)/queues_write_clock_bad/sim.log
