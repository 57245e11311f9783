# Moquegua-MCT wire geometry signature of a net
#
# The ECOs that route (flow/eco.tcl, flow/drc_repair.tcl) count the nets that they did not touch
# and whose wires the router left as they were. Until run 18 they compared each wire's encoding
# (its number of entries, its number of shapes and its length), and read nearly every net as
# changed (131,948 of 132,035 in run 18's fill stage). That was a fault of the check: in Tcl,
# dbWire getLength returns a new pointer to the length (_..._p_uint64_t) at every call, so two
# signatures of one unchanged wire never matched, and only nets without a wire passed. A
# comparison of the points and vias of every wire, made outside the flow on run 13's databases,
# found 130,891 of 132,327 nets with their geometry unchanged through the router session's ECO,
# and 131,919 of 132,436 through run 18's fill stage repair.
# The signature is the sorted list of every point (with its layer) and every via of the wire,
# kept as its number of items, its length in characters and its CRC-32, to keep the session small.
proc wire_geometry {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
      } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        lappend items "$layer [$decoder getPoint]"
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend items "via [[$decoder getTechVia] getName]"
      } $::odb::dbWireDecoder_VIA {
        lappend items "via [[$decoder getVia] getName]"
      } $::odb::dbWireDecoder_RECT {
        lappend items "rect $layer"
      }
  }
  rename $decoder ""
  set text [join [lsort $items] ,]
  return [list [llength $items] [string length $text] [zlib crc32 $text]]
}
