# Batcher over the sixteen queue macros, with departure, batch IDs and credits modelled: full blocks, lone words on
# the wait timer, batches of two flits and random traffic. Every read must enable exactly the four macros that hold
# the block's row. The bad case enables the read of all sixteen macros on every read (sign-off's mutant of that
# compare survives the locked testbench, because the flits stay right), and the read check must then fail.
.PHONY: check-batcher check-batcher-read-bad
BATCHER_TB := rtl/rau_pkg.sv rtl/rau_clock_gate.sv rtl/rau_credit_counter.sv rtl/rau_queues.sv rtl/rau_rf64x64.sv \
  tb/fakeregfile_64x64.sv $(SIM)/cells.v tests/batcher/rau_batcher_tb.sv
check-batcher: $(BATCHER_TB) rtl/rau_batcher.sv
	rm -rf $(BUILD)/batcher && mkdir -p $(BUILD)/batcher
	$(call netlist_sim,$(BUILD)/batcher/sim.log,$(BATCHER_TB) rtl/rau_batcher.sv,rau_batcher_tb) \
	  || (tail -20 $(BUILD)/batcher/sim.log; exit 1)
	grep '^batcher: PASS' $(BUILD)/batcher/sim.log
check-batcher-read-bad: $(BATCHER_TB) rtl/rau_batcher.sv tests/cases/batcher_read_all_macros.sed
	rm -rf $(BUILD)/batcher_read_bad && mkdir -p $(BUILD)/batcher_read_bad
	sed -f tests/cases/batcher_read_all_macros.sed rtl/rau_batcher.sv > $(BUILD)/batcher_read_bad/rau_batcher.sv
	test $$(diff rtl/rau_batcher.sv $(BUILD)/batcher_read_bad/rau_batcher.sv | grep -c '^>') -eq 1
	! $(call netlist_sim,$(BUILD)/batcher_read_bad/sim.log,$(BATCHER_TB) \
	  $(BUILD)/batcher_read_bad/rau_batcher.sv,rau_batcher_tb)
	grep -m 1 '^batcher: FAIL .*q_rd_en 0xffff enables macros outside the four of one queue group' \
	  $(BUILD)/batcher_read_bad/sim.log
