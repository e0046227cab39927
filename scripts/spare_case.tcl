read_db $::env(LAYOUT)
set block [ord::get_db_block]
set group $::env(SPARE_CASE_GROUP)

# the group's cells and its tie net
# The flow marks them dont_touch, which odb refuses to destroy, so the mark is
# cleared first.
set cells {}
foreach inst [$block getInsts] {
  if {[string first ${group}_ [$inst getName]] == 0} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "no cells of $group in $::env(LAYOUT)"
}
set net [$block findNet ${group}_low]
if {$net ne "NULL"} {
  $net setDoNotTouch 0
}
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
if {$net ne "NULL"} {
  odb::dbNet_destroy $net
}

puts "spare case: removed the [llength $cells] cells of $group and its tie net"
write_db $::env(SPARE_CASE)
