=========
Bus table
=========

The long buses of Mannar-RVD as routed in run release-2, for chip integration
and review. ``scripts/bus_table.tcl`` writes this file from the routed
database and its slow-corner parasitics, and ``make bus-table-doc`` writes it
here. ``make signoff`` builds the table again from the signed-off database,
and sign-off's rebuilt check fails when it differs from this file.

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
bitstream       dispatch      lanes 0 to 3         71 (68 data)  1         M5/M6 (65%)  203        153 / 261 / 353                                330               41
coefficients 0  lane 0        transform            65 (65 data)  1         M5/M6 (57%)  140        123 / 198 / 328                                245               473
coefficients 1  lane 1        transform            65 (65 data)  1         M3/M5 (57%)  55         49 / 120 / 244                                 212               432
coefficients 2  lane 2        transform            65 (65 data)  1         M3/M5 (59%)  55         8 / 97 / 193                                   150               586
coefficients 3  lane 3        transform            65 (64 data)  1         M4/M6 (50%)  118        92 / 142 / 209                                 148               451
result          transform     mosaic units 0 to 3  67 (64 data)  1         M3/M6 (68%)  81         71 / 91 / 117                                  95                386
pixels 0        mosaic 0      output               65 (64 data)  1         M4/M6 (80%)  183        176 / 209 / 257                                232               450
pixels 1        mosaic 1      output               65 (64 data)  1         M4/M6 (74%)  122        111 / 140 / 182                                169               450
pixels 2        mosaic 2      output               65 (64 data)  1         M3/M6 (66%)  62         49 / 79 / 113                                  107               450
pixels 3        mosaic 3      output               65 (64 data)  1         M3/M6 (68%)  21         14 / 112 / 182                                 165               450
weight write    core control  weight memories      36 (35 data)  2         M4/M6 (60%)  105        156 / 214 / 306                                282               286
==============  ============  ===================  ============  ========  ===========  =========  =============================================  ================  ===================

Hops
====

Each hop of every bus of the plan, listed or not, with the wire from the hop's
launching register to its farthest capture pin for each data bit.

==============  ================================  ====  =============================================
Bus             Hop                               Bits  Routed to farthest sink (um) min / mean / max
==============  ================================  ====  =============================================
bitstream       dispatch to station 1             68    5 / 16 / 28
bitstream       station 1 to lanes 0 to 3         68    143 / 245 / 330
coefficients 0  lane 0 to station 1               65    2 / 60 / 170
coefficients 0  station 1 to transform            65    42 / 138 / 245
coefficients 1  lane 1 to station 1               65    17 / 75 / 212
coefficients 1  station 1 to transform            65    19 / 45 / 97
coefficients 2  lane 2 to station 1               65    6 / 39 / 87
coefficients 2  station 1 to transform            65    3 / 58 / 150
coefficients 3  lane 3 to station 1               64    35 / 62 / 90
coefficients 3  station 1 to transform            64    21 / 80 / 148
result          transform to station 1            64    4 / 18 / 30
result          station 1 to mosaic units 0 to 3  64    59 / 73 / 95
pixels 0        mosaic 0 to station 1             64    3 / 21 / 95
pixels 0        station 1 to output               64    125 / 188 / 232
pixels 1        mosaic 1 to station 1             64    5 / 59 / 101
pixels 1        station 1 to output               64    42 / 81 / 169
pixels 2        mosaic 2 to station 1             64    3 / 11 / 34
pixels 2        station 1 to output               64    42 / 68 / 107
pixels 3        mosaic 3 to station 1             64    7 / 26 / 110
pixels 3        station 1 to output               64    2 / 86 / 165
weight write    core control to station 1         35    2 / 13 / 90
weight write    station 1 to station 2            35    1 / 2 / 4
weight write    station 2 to weight memories      35    150 / 198 / 282
==============  ================================  ====  =============================================
