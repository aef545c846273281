# Verilog allows no instance and net of one name. Databases from before the
# feed nets took their suffix named each feed net after its buffer, so any
# such net is renamed before the final netlist is written.
set renamed {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_out
    lappend renamed $name
  }
}
puts "pre_final_report: [llength $renamed] nets renamed $renamed"
