source flow/load.tcl
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Every flop becomes its scan twin. SCE joins the scan enable, which repair buffers after placement, and SCD stays
# open until the chains are stitched by location after global placement.
# The twins carry two more pins, so each flop is rebuilt under its own name and joins its own region again.
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
puts "scan swap: $swapped flops"

set left [lmap inst [$block getInsts] { expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
