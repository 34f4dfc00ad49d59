=========
Bus table
=========

The long buses of Mannar-RVD as routed in run release-1, for chip integration
and review. ``scripts/bus_table.tcl`` writes this file from the routed
database and its slow-corner parasitics, and ``make bus-table`` regenerates
it. ``make signoff`` builds the table again from the signed-off database and
fails when it differs from this file.

A bus is listed when one of its data bits runs at least a third of the
outline's width (257.418 um / 3 = 85.8 um) of wire from its launching register
to its farthest capture pin, counted hop by hop through the stations. Each hop
is measured along the routed wires of its nets, from the driver pin to the
load pin. The lengths are the least, mean and greatest over the bus's data
bits. Control bits (valid, lane number) are left out, because each reaches
every capture register of its unit. A station is a flop rank between the two
units. The span is the distance from the launching registers to the centre of
the capture pins in the farthest receiving unit, and the layers are the two
that carry most of the bus's wire. Slack is the worst setup slack at SS of any
path through the bus's nets in the flow's constraints, which leave the test
controls bounded rather than held. The memories' timing is typical only, so
the slacks of paths into the weight memories are estimates.

==============  ============  ===================  ============  ========  ===========  =========  =============================================  ================  ===================
Bus             From          To                   Bits          Stations  Layers       Span (um)  Routed to farthest sink (um) min / mean / max  Longest hop (um)  Worst SS slack (ps)
==============  ============  ===================  ============  ========  ===========  =========  =============================================  ================  ===================
bitstream       dispatch      lanes 0 to 3         71 (68 data)  1         M5/M6 (74%)  203        153 / 260 / 352                                329               51
coefficients 0  lane 0        transform            65 (65 data)  1         M5/M6 (52%)  140        122 / 215 / 293                                213               466
coefficients 1  lane 1        transform            65 (65 data)  1         M4/M5 (56%)  55         49 / 118 / 239                                 192               432
coefficients 2  lane 2        transform            65 (65 data)  1         M4/M5 (57%)  55         8 / 96 / 225                                   182               568
coefficients 3  lane 3        transform            65 (64 data)  1         M4/M6 (51%)  118        91 / 147 / 216                                 169               455
result          transform     mosaic units 0 to 3  67 (64 data)  1         M3/M6 (66%)  81         73 / 91 / 114                                  94                382
pixels 0        mosaic 0      output               65 (64 data)  1         M4/M6 (82%)  183        176 / 207 / 271                                233               497
pixels 1        mosaic 1      output               65 (64 data)  1         M4/M6 (75%)  122        109 / 141 / 180                                173               497
pixels 2        mosaic 2      output               65 (64 data)  1         M3/M6 (64%)  62         47 / 78 / 113                                  107               497
pixels 3        mosaic 3      output               65 (64 data)  1         M4/M6 (69%)  21         13 / 112 / 169                                 153               468
weight write    core control  weight memories      36 (35 data)  2         M4/M6 (60%)  105        162 / 221 / 380                                357               174
==============  ============  ===================  ============  ========  ===========  =========  =============================================  ================  ===================

Hops
====

Each hop of every bus of the plan, listed or not, with the wire from the hop's
launching register to its farthest capture pin for each data bit.

==============  ================================  ====  =============================================
Bus             Hop                               Bits  Routed to farthest sink (um) min / mean / max
==============  ================================  ====  =============================================
bitstream       dispatch to station 1             68    5 / 15 / 28
bitstream       station 1 to lanes 0 to 3         68    144 / 245 / 329
coefficients 0  lane 0 to station 1               65    1 / 67 / 195
coefficients 0  station 1 to transform            65    43 / 149 / 213
coefficients 1  lane 1 to station 1               65    18 / 74 / 192
coefficients 1  station 1 to transform            65    19 / 44 / 117
coefficients 2  lane 2 to station 1               65    5 / 37 / 70
coefficients 2  station 1 to transform            65    3 / 59 / 182
coefficients 3  lane 3 to station 1               64    37 / 64 / 136
coefficients 3  station 1 to transform            64    21 / 83 / 169
result          transform to station 1            64    4 / 18 / 30
result          station 1 to mosaic units 0 to 3  64    59 / 73 / 94
pixels 0        mosaic 0 to station 1             64    3 / 20 / 94
pixels 0        station 1 to output               64    124 / 187 / 233
pixels 1        mosaic 1 to station 1             64    4 / 59 / 110
pixels 1        station 1 to output               64    43 / 82 / 173
pixels 2        mosaic 2 to station 1             64    3 / 10 / 31
pixels 2        station 1 to output               64    43 / 68 / 107
pixels 3        mosaic 3 to station 1             64    6 / 25 / 68
pixels 3        station 1 to output               64    2 / 87 / 153
weight write    core control to station 1         35    2 / 13 / 113
weight write    station 1 to station 2            35    1 / 2 / 4
weight write    station 2 to weight memories      35    157 / 206 / 357
==============  ================================  ====  =============================================
