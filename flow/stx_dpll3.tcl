# LEVEL STX_DPLL3
# The base revision's worst path kept an X1 buffer on 223 fF at 1.41 ns between two SRAM clusters, inside every
# repair limit, so the repair stages of this level hold every slew to 1.0 ns and keep 0.1 ns of setup in hand.
set repair_max_slew 1.0
set setup_margin 0.1
# Its tree's root stands about 600 um from the clock pins, so each clock pin drives a buffer at the pin, and the
# hand-off view's clock-tree arcs then start at that buffer.
set clock_port_buffer sg13g2_buf_8
