=========
Bus table
=========

The long buses of Mannar-RVD as routed in run release-12, for chip integration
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
bitstream       dispatch      lanes 0 to 3         71 (68 data)  1         M4/M6 (71%)  203        149 / 230 / 286                                194               123
coefficients 0  lane 0        transform            65 (65 data)  1         M3/M4 (62%)  82         84 / 119 / 156                                 136               363
coefficients 1  lane 1        transform            65 (65 data)  1         M3/M5 (57%)  31         5 / 40 / 93                                    91                303
coefficients 2  lane 2        transform            65 (65 data)  1         M3/M4 (56%)  77         49 / 90 / 145                                  83                363
coefficients 3  lane 3        transform            65 (64 data)  1         M4/M6 (65%)  144        123 / 168 / 213                                125               363
result          transform     mosaic units 0 to 3  67 (64 data)  1         M3/M6 (72%)  103        67 / 93 / 151                                  144               203
pixels 0        mosaic 0      output               65 (64 data)  1         M4/M6 (85%)  187        168 / 196 / 238                                140               257
pixels 1        mosaic 1      output               65 (64 data)  1         M4/M6 (72%)  132        123 / 144 / 179                                120               365
pixels 2        mosaic 2      output               65 (64 data)  1         M3/M4 (62%)  39         9 / 56 / 117                                   65                365
weight write    core control  weight memories      38 (34 data)  2         M4/M6 (56%)  107        124 / 138 / 152                                92                164
==============  ============  ===================  ============  ========  ===========  =========  =============================================  ================  ===================

Hops
====

Each hop of every bus of the plan, listed or not, with the wire from the hop's
launching register to its farthest capture pin for each data bit.

==============  ================================  ====  =============================================
Bus             Hop                               Bits  Routed to farthest sink (um) min / mean / max
==============  ================================  ====  =============================================
bitstream       dispatch to station 1             68    22 / 78 / 104
bitstream       station 1 to lanes 0 to 3         68    104 / 152 / 194
coefficients 0  lane 0 to station 1               65    11 / 17 / 25
coefficients 0  station 1 to transform            65    63 / 102 / 136
coefficients 1  lane 1 to station 1               65    1 / 17 / 65
coefficients 1  station 1 to transform            65    2 / 24 / 91
coefficients 2  lane 2 to station 1               65    31 / 46 / 61
coefficients 2  station 1 to transform            65    11 / 45 / 83
coefficients 3  lane 3 to station 1               64    77 / 90 / 111
coefficients 3  station 1 to transform            64    40 / 78 / 125
result          transform to station 1            64    1 / 8 / 21
result          station 1 to mosaic units 0 to 3  64    65 / 85 / 144
pixels 0        mosaic 0 to station 1             64    103 / 115 / 140
pixels 0        station 1 to output               64    58 / 81 / 108
pixels 1        mosaic 1 to station 1             64    82 / 94 / 120
pixels 1        station 1 to output               64    27 / 50 / 74
pixels 2        mosaic 2 to station 1             64    3 / 32 / 62
pixels 2        station 1 to output               64    2 / 24 / 65
pixels 3        mosaic 3 to station 1             64    2 / 5 / 30
pixels 3        station 1 to output               64    1 / 27 / 49
weight write    core control to station 1         34    2 / 7 / 13
weight write    station 1 to station 2            34    63 / 76 / 92
weight write    station 2 to weight memories      34    64 / 78 / 87
==============  ================================  ====  =============================================
