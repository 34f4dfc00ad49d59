====
Runs
====

Each row is one run of the flow that decided something. Setup figures are
at SS and hold figures at SS and FF, in ps, from the flow's own reports;
sign-off figures are marked as such. Runs from place-3 to trial-2 are
release 2.0's, runs from power-0 to release-10 release 2.1's and runs from release-11 on release 2.2's, all at 0.909 ns. All figures rest on the macros'
typical-only Liberty views and are estimates where a macro is on the path.

The area column is the standard-cell area, macros, fill and taps left out. Sign-off's
main figures of the last recorded run are kept in ``signoff.csv``, which its
``record`` check compares against.

==========  =========  ==========  ===========  ===========  ========  ===  ============  =========================
run         stage      WNS         TNS          hold SS/FF   overflow  DRC  area um2      record
==========  =========  ==========  ===========  ===========  ========  ===  ============  =========================
place-1     place      -66.2       -6,084.7     +20.4/+4.9   n/a       n/a  11,093        place-1.rst
place-2     place      -4.8        -12.7        +30.6/+4.7   n/a       n/a  11,038        place-2.rst
route-1     routed     -27.6       -247.7       -2.5/-12.3   0         0    n/a           route-1.rst
route-2     sign-off   +18.4       0            +22.8/+2.3   0         0    11,760        route-2.rst
route-3     partial    +18.4       0            +22.9/+2.7   0         0    11,760        route-3.rst
grid-1      IR only    n/a         n/a          n/a          n/a       n/a  n/a           grid-1.rst
route-4     sign-off   +22.2       0            +25.6/+8.5   0         88   12,455        route-4.rst
release-1   grt        n/a         n/a          n/a          0         n/a  n/a           release-1.rst
release-2   sign-off   +17.4       0            +16.4/+10.1  0         0    12,472        release-2.rst
hold-1      routed     +15.6       0            +2.7/-4.6    0         0    n/a           hold-1.rst
release-3   sign-off   +12.2       0            +37.1/+8.2   0         0    11,127        release-3.rst
release-4   sign-off   +12.7       0            +36.5/+11.3  0         0    11,127        release-4.rst
repeat-1    grt        +9.3        n/a          +39.4/+11.4  0         n/a  n/a           release-4.rst
release-5   sign-off   +7.9        0            +30.6/+8.2   0         0    11,120        release-5.rst
repeat-2    routed     +7.9        n/a          +38.2/+8.2   0         0    n/a           release-5.rst
release-6   sign-off   +11.6       0            +35.8/+11.9  0         0    11,519        release-6.rst
release-7   sign-off   +11.6       0            +35.8/+11.9  0         0    11,519        release-7.rst
eco-1       sign-off   +11.6       0            +35.8/+11.9  0         3    11,519        eco-1.rst
events-0    sign-off   +11.6       0            +35.8/+11.9  0         0    11,519        events-0.rst
eco-2       sign-off   +11.6       0            +35.8/+11.9  0         0    11,519        eco-2.rst
release-8   sign-off   +11.6       0            +35.8/+11.9  0         0    11,519        release-8.rst
events-1    sign-off   +11.6       0            +35.8/+11.9  0         0    11,519        release-8.rst
place-3     place      +1.5        0            +18.9/-16.6  n/a       n/a  n/a           place-3.rst
place-4     place      +34.2       0            +19.2/-16.5  n/a       n/a  n/a           place-4.rst
speed-1     sign-off   +6.5        0            +25.3/+9.5   0         0    11,618        speed-1.rst
trial-1     sign-off   +6.8        0            +25.4/+9.5   0         0    11,618        trial-1.rst
speed-2     sign-off   +7.4        0            +29.4/+9.1   0         0    11,624        speed-2.rst
release-9   sign-off   +6.5        0            +25.3/+9.5   0         0    11,618        release-9.rst
speed-3     sign-off   +10.6       0            +29.1/+5.8   0         0    11,642        speed-3.rst
trial-2     sign-off   +6.8        0            +25.4/+9.5   0         0    11,618        trial-2.rst
power-0     read       n/a         n/a          n/a          n/a       n/a  n/a           power-0.rst
gating-1    sign-off   +13.2       0            +23.0/+5.2   0         0    11,567        gating-1.rst
bank-1      place      n/a         n/a          n/a          n/a       n/a  n/a           bank-1.rst
release-10  sign-off   +13.2       0            +23.0/+5.2   0         0    11,567        release-10.rst
release-11  sign-off   +11.3       0            +26.3/+3.0   0         0    11,590        release-11.rst
release-12  sign-off   +10.1       0            +28.0/+3.1   0         0    11,590        release-12.rst
==========  =========  ==========  ===========  ===========  ========  ===  ============  =========================
