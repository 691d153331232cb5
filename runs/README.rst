.. ============================================================================
.. README.rst  Table of layout runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, with its record. Timing
is at the slow corner (hold at the fast corner), from the flow's reports
unless the stage says sign-off. Overflow is global-route overflow; DRC is
the router's count. A trial was built from the working tree and not
committed.

======  ======  =========  ===============  ==========  ==========  ========  ========  =====  =============  ==============================
Run     Level   Commit     Stage reached    WNS (ps)    TNS (ns)    Hold      Overflow  DRC    Area (um2)     Record
======  ======  =========  ===============  ==========  ==========  ========  ========  =====  =============  ==============================
01      tile    606375b    synthesis        n/a         n/a         n/a       n/a       n/a    2,605.8        01-rows-per-pass.rst
02a     tile    pre-c17a9  GDS              -83.5       -91.0       +8.2      0         0      2,567          02-tile-layout.rst
02b     tile    606375b    GDS              -93.8       -146.3      +5.4      0         0      not kept       02-tile-layout.rst
02c     tile    4eeca4c    GDS, sign-off    +17.3       0           +7.2      0         0      3,635.5        02-tile-layout.rst
03      top     4eeca4c    placement        +2.72       0           -10.0     not run   n/a    39,763 synth   03-top-placement.rst
04      top     f969cd4    mutants          n/a         n/a         n/a       n/a       n/a    n/a            04-mutants.rst
04e     top     5b1f2f4    mutants          n/a         n/a         n/a       n/a       n/a    n/a            04-mutants.rst
05a     top     9314bba    global route     -84.5       -10.4       -50.0     666       n/a    n/a            05-top-route.rst
05b     top     efdad53    GDS              +1.0        0           +11.1     0         0      66,571         05-top-route.rst
06a     tile    efdad53    sign-off, PASS   +17.3       0           +7.2      0         0      3,635.5        06-signoff.rst
06b     top     84f5067    sign-off, FAIL   +3.5        0           +10.5     0         0      66,571         06-signoff.rst
07a     top     666e48f    GDS              +23.0       0           +9.5      0         0      66,965         07-top-grid.rst
07b     top     036e795    GDS, --only      +19.0       0           +9.4      0         0      66,970         07-top-grid.rst
08a     top     trial      GDS              -13.7       -0.137      +11.2     0         0      not kept       08-top-mesh.rst
08b     top     trial      detailed route   n/a         n/a         n/a       n/a       1      not kept       08-top-mesh.rst
08c     top     trial      GDS              -9.2        -0.032      +10.3     n/a       0      not kept       08-top-mesh.rst
08e     top     trial      GDS              -38.7       n/a         +10.3     n/a       0      not kept       08-top-mesh.rst
08g     top     trial      detailed route   -12.1       n/a         +9.3      0         0      not kept       08-top-mesh.rst
08h     top     trial      detailed route   -74.6       n/a         +10.8     0         0      not kept       08-top-mesh.rst
08      top     715c0b9    GDS, --only      +17.8       0           +8.6      0         0      66,970         08-top-mesh.rst
09a     top     trial      GDS              -108.3      n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09b     top     trial      GDS              -84.0       n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09c     top     trial      GDS              -65.9       n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09d     top     trial      GDS              -119.9      n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09e     top     trial      GDS              -3.1        n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09f     top     trial      GDS              -16.7       n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09g     top     trial      GDS              -10.6       n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09h     top     trial      GDS              -16.9       n/a         +10.6     n/a       n/a    not kept       09-top-trunk.rst
09i     top     trial      GDS, --only      -3.6        n/a         +10.3     n/a       n/a    not kept       09-top-trunk.rst
09j     top     trial      GDS              -128.3      n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09k     top     trial      GDS              -35.4       n/a         n/a       n/a       n/a    not kept       09-top-trunk.rst
09l     top     trial      GDS, --only      +5.3        0           +9.1      n/a       n/a    not kept       09-top-trunk.rst
09m     top     trial      GDS              -12.5       n/a         +8.1      n/a       n/a    not kept       09-top-trunk.rst
09n     top     trial      GDS              -40.5       n/a         +9.1      n/a       n/a    not kept       09-top-trunk.rst
09o     top     trial      GDS, --only      -9.3        n/a         +5.7      n/a       n/a    not kept       09-top-trunk.rst
09p     top     trial      GDS              +1.2        0           +10.7     n/a       n/a    not kept       09-top-trunk.rst
09      top     a5f17ed    GDS, --only      +25.5       0           +10.5     0         0      66,857         09-top-trunk.rst
10      top     2e0add2    sign-off, cut    n/a         n/a         n/a       0         0      66,970         10-top-whole.rst
11      top     d87fa9c    sign-off, cut    +25.5       0           +10.5     0         0      66,857         11-top-whole.rst
12      tile    trial      GDS, --only      +12.5       0           +3.5      0         0      not kept       12-tile-clock.rst
13a     top     trial      GDS              -37.6       -2.30       +10.3     n/a       0      not kept       13-top-grid.rst
13b     top     trial      GDS              -68.1       n/a         +10.9     n/a       0      not kept       13-top-grid.rst
13c     top     trial      GDS, --only      +20.8       0           +9.6      0         0      not kept       13-top-grid.rst
13d     top     trial      GDS              -15.5       n/a         +8.6      n/a       0      not kept       13-top-grid.rst
13      top     6d39e67    GDS, --only      +24.5       0           +9.3      0         0      66,707         13-top-grid.rst
14a     top     trial      GDS              -41.1       n/a         +6.9      n/a       n/a    not kept       14-top-whole.rst
14b     top     trial      GDS              +6.1        n/a         +9.4      n/a       n/a    not kept       14-top-whole.rst
14c     top     trial      GDS              -126.8      n/a         +9.6      n/a       n/a    not kept       14-top-whole.rst
14d     top     trial      GDS              -84.7       n/a         +10.8     n/a       n/a    not kept       14-top-whole.rst
14      top     4435c4d    sign-off, OPEN   +24.5       0           +9.3      0         0      66,707         14-top-whole.rst
15a     top     trial      GDS              -51.5       -1.355      +10.4     n/a       0      not kept       15-top-scan.rst
15b     top     trial      GDS              -30.8       -0.257      +9.3      n/a       0      not kept       15-top-scan.rst
15c     top     trial      GDS              -30.8       -0.257      +9.3      n/a       0      not kept       15-top-scan.rst
15d     top     trial      GDS              -35.4       -0.937      +10.8     n/a       0      not kept       15-top-scan.rst
15e     top     trial      GDS              +7.7        0           +9.4      0         0      not kept       15-top-scan.rst
15f     top     trial      GDS              -65.1       n/a         +9.5      n/a       829    not kept       15-top-scan.rst
15h     top     trial      GDS              +0.7        0           +10.4     n/a       0      not kept       15-top-scan.rst
15g     top     trial      GDS              +18.1       0           +10.4     0         0      not kept       15-top-scan.rst
15i     top     trial      GDS, --only ir   -4.8        n/a         +9.5      n/a       0      not kept       15-top-scan.rst
15      top     afe3d76    GDS, --only      +8.1        0           +5.7      0         0      66,764         15-top-scan.rst
16      top     afe3d76    sign-off, trace  +8.1        0           +5.7      n/a       n/a    66,764         16-flow-signoff.rst
17a     top     trial      GDS              +1.4        0           +11.0     0         0      not kept       17-register-stages.rst
17b     top     trial      GDS              +26.1       0           +8.9      0         0      not kept       17-register-stages.rst
17c     top     trial      GDS              -4.2        -0.004      +9.1      0         0      not kept       17-register-stages.rst
17d     top     trial      GDS              -23.7       n/a         +15.2     0         0      not kept       17-register-stages.rst
18a     top     trial      GDS, --only      +24.0       0           +12.8     0         0      not kept       18-top-drop.rst
18      top     6aeb574    GDS, --only      +12.1       0           +12.9     0         0      67,243         17, 18
19      top     6aeb574    flat, sign-off   -5.9        -0.014      +6.6      n/a       n/a    67,243         19-flat-capture.rst
20      top     7a5cb6c    GDS, --only      +10.1       0           +14.9     0         0      67,246         20-layout20.rst
21      top     c778d87    sign-off, cut    n/a         n/a         +14.9     0         0      67,246         21-top-whole.rst
22      top     20f3edf    flat, sign-off   +11.1       0           +7.1      n/a       n/a    67,246         22-flat-reference.rst
======  ======  =========  ===============  ==========  ==========  ========  ========  =====  =============  ==============================
