# Moquegua-MCT supply via stacks narrowed before detailed routing
#
# pdngen gives every stack from the M2 rails and from the macro pins up to the M9 straps 14 cut
# columns, so on each routing layer from M3 to M7 the stack is a pad 1.5 um wide, repeated at every
# rail, 0.54 um apart, under each of the 18 straps. No wire of the pad's own direction passes such
# a column of pads: on M3 it takes about 40 of each strap's tracks, the whole height of the core.
# In run 4's trial route 9,827 of the detailed router's 9,841 M3 shorts lay in bands under the
# strap pairs (binned at 0.5 um against their 17.16 um pitch), and the M7 pads broke M7.W.2 (0.64 um maximum width) at sign-off.
# Five columns of the same pitch make the pads about 0.49 um wide. Every via definition that lands
# on M3 to M7 is narrowed, so all of its copies change at once and the stacks stay whole.
# Sourced before detailed routing, and again by the ECO, where it then finds nothing to narrow.

set supply_via_block [ord::get_db_block]
# M3 to M7 only: the M1-M2 rail vias run the length of each rail and stay as they are
set supply_via_layers {M3 M4 M5 M6 M7}
set narrowed {}
foreach via [$supply_via_block getVias] {
  if {![$via hasParams]} {
    continue
  }
  if {[lsearch -exact $supply_via_layers [[$via getBottomLayer] getName]] < 0
      && [lsearch -exact $supply_via_layers [[$via getTopLayer] getName]] < 0} {
    continue
  }
  set params [$via getViaParams]
  if {[$params getNumCutCols] <= 5} {
    continue
  }
  $params setNumCutCols 5
  $via setViaParams $params
  lappend narrowed [$via getName]
}
puts "Narrowed [llength $narrowed] supply via definitions to 5 cut columns: [join $narrowed {, }]"
