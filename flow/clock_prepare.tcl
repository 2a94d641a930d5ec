set block [ord::get_db_block]

# clock wires
# the tree is routed on M4 to M7, the flow's clock layers, and reaches its pins on M2 and M3, but all
# of its wires are estimated at M5's values. M5's resistance lies between that of M4 and those of M6
# and M7.
set_wire_rc -clock -layer M5

# macros off the tree
# the tree builder would balance the macros with the registers, which leaves their 50 ps of hold to
# buffers on every input. they are taken off and hung on an earlier point of the tree afterwards.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr macros
  }
}
puts "clock tree: $macros macro clock pins taken off the tree"

# clock gates in SLVT
# an enable from a ready input reaches its gate late, and the gate's clock comes early in the tree.
# the SLVT gate needs about 35 ps of enable setup at the slow corner, against 57 ps in RVT.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "clock tree: $swapped clock gates moved to SLVT"

# trunk rule
# the trunk gets double spacing at the normal width. ASAP7's width tables skip double width on M2 to M7,
# and the router writes a wider rule as tapers of the normal width without its spacing.
create_ndr -name clock_trunk -spacing *2
