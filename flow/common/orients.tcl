# Every instance of a database with its location (DBU), orientation and
# master, one a line, for flow/common/mirror_list.py
read_db $::env(ORIENT_DB)
set out [open $::env(ORIENT_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] $x $y [$inst getOrient] [[$inst getMaster] getName]"
}
close $out
