# LEVEL STX_DPLL3
# The base revision's worst path kept an X1 buffer on 223 fF at 1.41 ns between two SRAM clusters, inside every
# repair limit, so the repair stages of this level hold every slew to 1.0 ns and keep 0.1 ns of setup in hand.
set repair_max_slew 1.0
set setup_margin 0.1
