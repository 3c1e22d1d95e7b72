# Register block unit test

ECO1_UNIT := build/unit
ECO1_UNIT_TB := eco/spi_registers_tb.sv
ECO1_UNIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO1_UNIT_FILES = rtl/helmsman_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv $(1) \
    $(ECO1_UNIT_TB) $(ECO1_UNIT_CELLS)/sg13g2_stdcell.v $(ECO1_UNIT_CELLS)/sg13g2_udp.v

# The flag's next state as the RTL writes it, and the same with the clear taking precedence over the event
# The top-level bench cannot build a clear in the cycle of a refusal, since a STATUS clear is a second SPI transfer
# some 290 core cycles after the refused write, so only this test catches the broken block.
ECO1_FLAG_LINE := ^( *frame_adj_dropped <= )\(frame_adj_req & frame_adj_pending\) \| \(frame_adj_dropped & ~\((write_status & write_data_core\[11\])\)\);
ECO1_FLAG_BROKEN := \1((frame_adj_req \& frame_adj_pending) | frame_adj_dropped) \& ~(\2);
ECO1_UNIT_FAILURE := a clear of STATUS bit 11 won over a refusal in the same cycle

.PHONY: eco-unit test-eco-unit
eco-unit: $(ECO1_UNIT_TB)
	@mkdir -p $(ECO1_UNIT)
	@test -n "$(PDK_ROOT)" || { echo "make: PDK_ROOT is not set"; exit 1; }
	@tools/simulate.sh spi_registers_tb $(call ECO1_UNIT_FILES,rtl/spi_registers.sv) > $(ECO1_UNIT)/unit.log 2>&1; \
	    status=$$?; grep "^spi_registers_tb\|ERROR\|error" $(ECO1_UNIT)/unit.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $(ECO1_UNIT)/unit.log)" != "BENCH PASS" ]; then \
	        echo "make: the register block's unit test failed (exit status $$status), see $(ECO1_UNIT)/unit.log"; exit 1; fi
	@echo "make: the register block's unit test passed"

test-eco-unit: $(ECO1_UNIT_TB)
	@mkdir -p $(ECO1_UNIT)/broken
	@test -n "$(PDK_ROOT)" || { echo "make: PDK_ROOT is not set"; exit 1; }
	sed -E 's/$(ECO1_FLAG_LINE)/$(ECO1_FLAG_BROKEN)/' rtl/spi_registers.sv > $(ECO1_UNIT)/broken/spi_registers.sv
	@! cmp -s rtl/spi_registers.sv $(ECO1_UNIT)/broken/spi_registers.sv || \
	    { echo "make: no STATUS bit 11 line to change in rtl/spi_registers.sv"; exit 1; }
	@if tools/simulate.sh spi_registers_tb $(call ECO1_UNIT_FILES,$(ECO1_UNIT)/broken/spi_registers.sv) \
	        > $(ECO1_UNIT)/broken/unit.log 2>&1; then \
	    echo "make: the unit test passed a register block whose clear wins over the event"; exit 1; fi
	@grep -q "check failed: $(ECO1_UNIT_FAILURE)" $(ECO1_UNIT)/broken/unit.log || \
	    { echo "make: the unit test failed on the broken block for another reason"; cat $(ECO1_UNIT)/broken/unit.log; exit 1; }
	@grep "check failed" $(ECO1_UNIT)/broken/unit.log
	@echo "make: the register block's unit test refused the block whose clear wins over the event, as it should"
