=========
Bus table
=========

The long buses of Mannar-RVD as routed in run gating-1, for chip integration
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
bitstream       dispatch      lanes 0 to 3         71 (68 data)  1         M4/M6 (68%)  184        157 / 217 / 253                                196               71
coefficients 0  lane 0        transform            65 (65 data)  1         M4/M6 (58%)  84         82 / 119 / 166                                 151               367
coefficients 1  lane 1        transform            65 (65 data)  1         M3/M6 (56%)  34         14 / 43 / 99                                   70                469
coefficients 2  lane 2        transform            65 (65 data)  1         M4/M6 (58%)  67         41 / 80 / 129                                  89                276
coefficients 3  lane 3        transform            65 (64 data)  1         M4/M6 (67%)  138        118 / 162 / 222                                122               377
result          transform     mosaic units 0 to 3  67 (64 data)  1         M3/M6 (73%)  110        71 / 103 / 163                                 161               196
pixels 0        mosaic 0      output               65 (64 data)  1         M4/M6 (84%)  185        174 / 197 / 222                                145               276
pixels 1        mosaic 1      output               65 (64 data)  1         M4/M6 (70%)  131        117 / 145 / 192                                125               341
pixels 2        mosaic 2      output               65 (64 data)  1         M4/M6 (63%)  41         20 / 51 / 95                                   56                341
weight write    core control  weight memories      38 (34 data)  2         M4/M6 (57%)  106        124 / 142 / 173                                108               100
==============  ============  ===================  ============  ========  ===========  =========  =============================================  ================  ===================

Hops
====

Each hop of every bus of the plan, listed or not, with the wire from the hop's
launching register to its farthest capture pin for each data bit.

==============  ================================  ====  =============================================
Bus             Hop                               Bits  Routed to farthest sink (um) min / mean / max
==============  ================================  ====  =============================================
bitstream       dispatch to station 1             68    23 / 57 / 76
bitstream       station 1 to lanes 0 to 3         68    130 / 161 / 196
coefficients 0  lane 0 to station 1               65    8 / 16 / 24
coefficients 0  station 1 to transform            65    62 / 104 / 151
coefficients 1  lane 1 to station 1               65    2 / 22 / 70
coefficients 1  station 1 to transform            65    2 / 21 / 61
coefficients 2  lane 2 to station 1               65    31 / 40 / 50
coefficients 2  station 1 to transform            65    8 / 40 / 89
coefficients 3  lane 3 to station 1               64    73 / 89 / 116
coefficients 3  station 1 to transform            64    33 / 74 / 122
result          transform to station 1            64    2 / 6 / 11
result          station 1 to mosaic units 0 to 3  64    66 / 97 / 161
pixels 0        mosaic 0 to station 1             64    105 / 119 / 145
pixels 0        station 1 to output               64    61 / 78 / 110
pixels 1        mosaic 1 to station 1             64    81 / 98 / 125
pixels 1        station 1 to output               64    26 / 47 / 74
pixels 2        mosaic 2 to station 1             64    14 / 36 / 56
pixels 2        station 1 to output               64    2 / 15 / 49
pixels 3        mosaic 3 to station 1             64    2 / 25 / 53
pixels 3        station 1 to output               64    4 / 27 / 56
weight write    core control to station 1         34    3 / 8 / 14
weight write    station 1 to station 2            34    63 / 80 / 108
weight write    station 2 to weight memories      34    67 / 79 / 93
==============  ================================  ====  =============================================
