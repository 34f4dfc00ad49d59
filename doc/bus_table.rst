=========
Bus table
=========

The long buses of Mannar-RVD as routed in run release-7, for chip integration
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
bitstream       dispatch      lanes 0 to 3         71 (68 data)  1         M4/M6 (65%)  157        144 / 176 / 238                                167               111
coefficients 0  lane 0        transform            65 (65 data)  1         M4/M6 (58%)  83         85 / 120 / 155                                 143               300
coefficients 1  lane 1        transform            65 (65 data)  1         M3/M5 (61%)  36         7 / 48 / 103                                   84                554
coefficients 2  lane 2        transform            65 (65 data)  1         M3/M4 (58%)  68         53 / 87 / 135                                  93                377
coefficients 3  lane 3        transform            65 (64 data)  1         M4/M6 (60%)  144        135 / 171 / 229                                125               393
result          transform     mosaic units 0 to 3  67 (64 data)  1         M3/M6 (75%)  106        73 / 93 / 112                                  108               377
pixels 0        mosaic 0      output               65 (64 data)  1         M4/M6 (84%)  189        175 / 199 / 228                                134               360
pixels 1        mosaic 1      output               65 (64 data)  1         M4/M6 (72%)  135        124 / 144 / 171                                116               360
pixels 2        mosaic 2      output               65 (64 data)  1         M3/M4 (70%)  49         26 / 57 / 88                                   62                257
pixels 3        mosaic 3      output               65 (64 data)  1         M3/M4 (75%)  21         14 / 53 / 90                                   65                350
weight write    core control  weight memories      36 (35 data)  2         M4/M6 (71%)  112        142 / 155 / 179                                147               210
==============  ============  ===================  ============  ========  ===========  =========  =============================================  ================  ===================

Hops
====

Each hop of every bus of the plan, listed or not, with the wire from the hop's
launching register to its farthest capture pin for each data bit.

==============  ================================  ====  =============================================
Bus             Hop                               Bits  Routed to farthest sink (um) min / mean / max
==============  ================================  ====  =============================================
bitstream       dispatch to station 1             68    29 / 54 / 77
bitstream       station 1 to lanes 0 to 3         68    98 / 123 / 167
coefficients 0  lane 0 to station 1               65    7 / 16 / 24
coefficients 0  station 1 to transform            65    72 / 105 / 143
coefficients 1  lane 1 to station 1               65    1 / 22 / 76
coefficients 1  station 1 to transform            65    4 / 26 / 84
coefficients 2  lane 2 to station 1               65    29 / 38 / 52
coefficients 2  station 1 to transform            65    19 / 49 / 93
coefficients 3  lane 3 to station 1               64    73 / 88 / 110
coefficients 3  station 1 to transform            64    50 / 83 / 125
result          transform to station 1            64    1 / 6 / 15
result          station 1 to mosaic units 0 to 3  64    65 / 87 / 108
pixels 0        mosaic 0 to station 1             64    103 / 116 / 134
pixels 0        station 1 to output               64    60 / 84 / 103
pixels 1        mosaic 1 to station 1             64    82 / 93 / 116
pixels 1        station 1 to output               64    26 / 52 / 70
pixels 2        mosaic 2 to station 1             64    18 / 36 / 62
pixels 2        station 1 to output               64    2 / 21 / 41
pixels 3        mosaic 3 to station 1             64    2 / 24 / 52
pixels 3        station 1 to output               64    3 / 29 / 65
weight write    core control to station 1         35    2 / 11 / 21
weight write    station 1 to station 2            35    7 / 12 / 19
weight write    station 2 to weight memories      35    120 / 131 / 147
==============  ================================  ====  =============================================
