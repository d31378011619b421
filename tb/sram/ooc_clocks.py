# Clock constraints of the out-of-context run, a third above the clock rates
ctx.addClock("core_clk", 100)
ctx.addClock("sram_clk", 177.78)
ctx.addClock("sram_clk_capture", 177.78)
