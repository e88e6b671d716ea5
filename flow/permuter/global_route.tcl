# The global router closes the top routing layer over any block that obstructs
# the layer below it, so with M7 on top it reads no M7 over the partitions and
# the link reset nets, which cross a partition to reach their synchronizers,
# overflow in every gcell there. M8 joins the router's range at no capacity,
# which leaves M7 open over the partitions and puts no wire on M8; detailed
# routing keeps M2 to M7.
set_routing_layers -signal M2-M8 -clock $clock_layers
# M2, M4 and M6 carry every east-west wire of the strip. With a reserve of 0.1
# on M2 and 0.05 on M3, 509 gcells still overflowed after 20 rounds at the
# landing pair of port 4 in the 54.5 um strip; with none, global routing
# closed but detailed routing left 80,091 violations after its first pass,
# two thirds on M2 and M3. On the taller strip that reserve closed with M5 at
# 14% and M7 at 2% of their capacity, and the first pass still left 38,474,
# 17,403 of them on M2. A larger reserve on M2 and M3 moves the long wires up
# and closes with no overflow.
set layer_adjustments {M2 0.35 M3 0.25 M8 1.0}

# synthesis leaves one TIEHI for all 1,054 constant pins of the die (the
# landing macros' write masks among them), a net that spans the strip; each
# constant pin gets a tie cell of its own beside it
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $tie
}
detailed_placement

# The north-edge ports' buffers sit at the pins, far from the partitions'
# scan and reset pins that some of them serve. Buffered after repair, those
# nets read up to 0.96 ns of slew at the slow corner on the routed top,
# against 0.32 ns, so the top buffers its ports first.
set port_buffers_first 1
