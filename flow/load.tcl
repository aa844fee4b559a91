source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# The output pin of mux4_1 lies at the cell's right edge, and its access broke the Metal1 spacing to the next cell.
set_placement_padding -masters $padded_cells -right 1

# Stages from the clock tree on set corners {slow fast} first, so that setup and hold are repaired together.
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
