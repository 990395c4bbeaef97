# Cornflower-ATSSS context bank, hardened once and placed eight times by the
# atsss_8_banks top level, from the specification's targets. Its port budgets are
# the project's own partition budgets and are not fixed here.

kind = "block"
kit = "asap7"

# planned size: sign-off holds the synthesized logic to 1.5 times this figure,
# 32,250 cells, twice the estimate of about 16,000 cells a bank
cells = 21500

[limits]
# the 2% static drop is shared out: 1% inside the bank, 1% for the top's grid
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.6
fakeram_256x64 = 1.0
fakeregfile_128x64 = 0.8

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]
