==================
Cauca-MSHR runs
==================

Every run that decided something is listed below, with its record where one
was written. Slack is at SS with the SRAMs' typical views, so every slack
figure is an estimate. Hold before the clock tree is with ideal clocks. A dash
means that the stage did not produce the figure. "gc" counts congested
gcells of an incremental global route, which reports no units.

.. table:: Runs

   ==========  ==========  ===============  ========  =============  ========  ===========  ========  ========  =====  ============  ===============================
   Date        Level       Run              Commit    Stage reached  WNS (ps)  TNS (ps)     Hold      Overflow  DRC    Cell area     Record
                                                                                            (ps)                       (um2)
   ==========  ==========  ===============  ========  =============  ========  ===========  ========  ========  =====  ============  ===============================
   2026-12-20  slice       16 entries       43a3ce5   synthesis      -         -            -         -         -      3,135         slice size
   2026-12-20  slice       20 entries       43a3ce5   synthesis      -         -            -         -         -      3,374         slice size
   2026-12-20  slice       stock mapping    before    placement      -349.07   -150,249     -         -         -      not kept      slice timing at placement
                                            7cd50e5
   2026-12-20  slice       delay mapping    7cd50e5   placement      -257.77   -141,135     -         -         -      not kept      slice timing at placement
   2026-12-20  slice       fanout, repair   7ea1c7c   placement      +1.86     0            -10.31    -         -      3,541         slice timing at placement
   2026-12-20  slice       current          1b111ee   placement      +12.8     0            -9.8      -         -      3,518         implementation chapter
   2026-12-20  top         first placement  2d95488   placement      +24.8     0            -9.8      -         -      2,745         implementation chapter
   2026-12-20  slice       routing flow     efea64b   global route   +17.32    0            +5.75     0         -      3,871         slice routing
   2026-12-20  slice       layer adjust     18696d8   global route   -9.7      -37          +6.0      0         -      3,890         slice routing
   2026-12-20  slice       low density      544fb6c   clock tree     -5.53     -28.07       +6.01     -         -      3,853         slice routing, second pass
   2026-12-20  slice       second pass      35ae504   global route   -14.80    -21.41       +6.02     0         -      3,835         slice routing, second pass
   2026-12-21  slice       second pass      d545541   final          -17.37    -30.79       +4.00     0         0      3,835         slice routing, second pass
   2026-12-21  slice       ECO trial        b1f378f   final          -0.13     -0.13        -14.36    -         18     not kept      slice ECO
   2026-12-21  top         first complete   9cc5b67   global route   -2.06     -2.06        -10.49    0         -      3,588         top, first complete run
   2026-12-21  top         first complete   9cc5b67   final          +7.30     0            +4.28     0         11949  3,588         top, first complete run
   2026-12-21  top         closure          3584ac3   clock tree     +26.90    0            +6.05     -         -      4,461         top closure, first pass
   2026-12-21  top         closure          3584ac3   global route   +10.31    0            -3.06     0         -      4,502         top closure, first pass
   2026-12-21  slice       line poison ECO  6e36a6d   ECO repair     -17.5     -19.5        +6.1      -         -      not kept      slice line poison ECO
   2026-12-21  slice       clock tree i     c71ea09   clock tree     +19.37    0            +6.02     -         -      3,680         slice clock tree
   2026-12-21  slice       closure          c71ea09   global route   +3.76     0            +5.07     0         -      3,706         slice closure
   2026-12-21  slice       closure          060097d   ECO            +7.11     0            +6.23     -         0      3,711         slice closure
   2026-12-21  slice       closure          4f444bc   final          +5.83     0            +6.06     0         0      3,711         slice closure
   2026-12-21  top         closure          b61ea23   global route   +13.65    0            -3.16     0         -      4,535         top closure, first pass
   2026-12-21  top         redesign         5243874   global route   +18.43    0            -0.23     0         -      4,212         top placement and clock tree
   2026-12-21  top         redesign         5243874   final          +18.84    0            +4.38     0         0      4,217         top placement and clock tree
   2026-12-21  top         ECO, flat hold   6fa7204   sign-off       +41.49    0            +2.76     0         0      4,290         top placement and clock tree
   2026-12-22  slice       line poison ECO  before    ECO route 1    -390.5    -            -317.3    4         0      not kept      slice line poison ECO, routing
                                            7cf78a0
   2026-12-22  slice       line poison ECO  7cf78a0   ECO route 2    -467.9    -30,411      +2.8      0         0      4,048         slice line poison ECO, routing
                                            (third)
   2026-12-22  slice       line poison ECO  7cf78a0   sign-off       -467.93   -30,410      +2.76     0         0      4,048         slice line poison ECO, routing
                                            (third)
   2026-12-22  slice       rebuilt, new     9a42935   sign-off       +5.83     0            +6.24     0         0      3,711         release runs
                           machine
   2026-12-22  top         rebuilt, new     9a42935   sign-off       +41.49    0            +2.76     0         0      4,290         release runs
                           machine
   2026-12-22  slice       line poison ECO  82f5d3b   ECO route 1    -204.7    -43,107      -137.5    0         0      not kept      slice line poison ECO, later rounds
                           (fourth)
   2026-12-22  slice       line poison ECO  395540d   ECO route 2    -369.3    -68,329      -75.6     45        0      not kept      slice line poison ECO, later rounds
                           (fifth)
   2026-12-22  slice       line poison ECO  d63e8cf   ECO route 1    -192.7    -41,387      -143.2    0         0      not kept      slice line poison ECO, later rounds
                           (sixth)
   2026-12-22  slice       ECO, overflow    d63e8cf   ECO route 2    -329.6    -47,298      -67.3     101       0      not kept      slice line poison ECO, later rounds
                           limit 400
   2026-12-22  slice       release run      5099de6   sign-off       +5.83     0            +6.24     0         0      3,711         release runs
   2026-12-22  top         release run      5099de6   sign-off       +41.49    0            +2.76     0         0      4,290         release runs
   2026-12-22  slice       line poison ECO  5099de6   ECO route 1    -209.8    -43,956      -144.8    0         0      not kept      slice line poison ECO, causes of the misses
                           (release)
   2026-12-23  slice       frozen guides    4e91873   ECO route 1    -198.5    -46,275      -64.3     677 gc    0      not kept      slice line poison ECO, frozen guides and places
                           (trial)
   2026-12-23  slice       resized kept     4e91873   ECO route 1    -196.6    -25,247      -61.5     506 gc    0      not kept      slice line poison ECO, frozen guides and places
                           (trial)
   2026-12-23  slice       make eco-slice   4e91873   ECO route 1    -203.9    -33,597      -48.4     512 gc    0      not kept      slice line poison ECO, frozen guides and places
   2026-12-23  slice       make eco-slice   4e91873   ECO route 2    -         -            -         0 gc      5488   not kept      slice line poison ECO, frozen guides and places
                                                      stopped
   2026-12-23  slice       in-place repair  a32bece   ECO route 2    -         -            -         89        -      not kept      slice line poison ECO, in-place rounds
                           (make)                     not routed
   2026-12-23  slice       in-place repair  f2f9de5   ECO route 1    -210.0    -45,153      -136.3    0         0      not kept      slice line poison ECO, in-place rounds
                           (make)
   2026-12-23  slice       in-place repair  f2f9de5   ECO route 2    -         -            -         61        0      not kept      slice line poison ECO, in-place rounds
                           (make)                     nets unrouted
   2026-12-23  slice       ECO result       f2f9de5   sign-off       -209.97   -45,080      -136.27   0         0      4,051         slice line poison ECO, in-place rounds
                           (round 1)
   2026-12-23  top         reassembled      f2f9de5   sign-off       +41.49    0            +0.75     0         0      4,290         slice line poison ECO, in-place rounds
   2026-12-23  slice       strips M2-M6     87b5af6   ECO route 1    -161.9    -34,681      -81.0     0         0      not kept      slice line poison ECO, in-place rounds
                           (trial)
   2026-12-23  slice       strips M2-M6     87b5af6   ECO route 2    -         -            -         41        4      not kept      slice line poison ECO, in-place rounds
                           (trial)
   2026-12-23  slice       make eco-slice   87b5af6   ECO route 1    -166.4    -36,690      -82.6     0         0      not kept      slice line poison ECO, in-place rounds
   2026-12-23  slice       make eco-slice   87b5af6   ECO route 2    -         -            -         54        6      not kept      slice line poison ECO, in-place rounds
   2026-12-23  slice       ECO result       87b5af6   sign-off       -166.39   -36,640      -82.57    0         0      4,051         slice line poison ECO, in-place rounds
                           (round 1)
   2026-12-23  slice       round 2,         87b5af6   ECO route 2    -389.5    -229,873     -107.9    54        6      not kept      slice line poison ECO, Vt swaps
                           extracted
   2026-12-23  slice       Vt swaps (B)     f3d8986   ECO swaps      -50.30    -610         -77.87    0         0      not kept      slice line poison ECO, Vt swaps
   2026-12-23  slice       ECO result C,    f3d8986   sign-off       -66.02    -1,531       -77.91    0         0      4,051         slice line poison ECO, Vt swaps
                           tree kept
   2026-12-23  top         reassembled      fddea14   sign-off       +41.49    0            +0.75     0         0      4,290         slice line poison ECO, Vt swaps
   2026-12-23  slice       regrouped        before    ECO swaps      -364.2    -25,565      -23.8     31        0      not kept      line poison ECO, parasitics
                                            8379ca9
   2026-12-23  slice       make eco-slice   8379ca9   ECO swaps      -303.8    -28,202      -53.7     4         0      not kept      line poison ECO, parasitics
   2026-12-23  slice       scan runs        before    ECO swaps      -109.9    -13,463      -127.9    1         0      not kept      line poison ECO, parasitics
                                            c77a58a
   2026-12-23  slice       ECO result       c77a58a   sign-off       -50.73    -1,401       -12.83    0         0      4,075         line poison ECO, parasitics
   2026-12-23  top         reassembled      c77a58a   sign-off       +41.49    0            +0.75     0         0      4,290         line poison ECO, parasitics
   2026-12-23  slice       setup margin     before    ECO swaps      -207.3    -4,807       -51.6     0         0      not kept      line poison ECO, parasitics
                                            a8043cd
   2026-12-23  slice       margin+buffers   a8043cd   ECO swaps      -50.0     -800         +3.6      61        0      not kept      line poison ECO, parasitics
   2026-12-23  slice       release run      ab8fd9a   sign-off       -51.66    -1,738       -13.24    0         0      -             release runs
   2026-12-23  slice       fix C, held      before    ECO fix        -         -            -         -         121    not kept      line poison ECO, fix stage
                                            b1844c9
   2026-12-23  slice       fix D2, release  b1844c9   ECO fix        -51.2     -1,721       -5.3      0         0      not kept      line poison ECO, fix stage
   2026-12-23  slice       fix with setup   05e9f57   ECO fix        -57.4     -3,933       -13.9     0         0      not kept      line poison ECO, fix stage
   2026-12-24  slice       ECO result       0c1b2e4   sign-off       -36.75    -716         -7.83     0         0      4,078         line poison ECO, fix stage
   2026-12-24  top         reassembled      0c1b2e4   sign-off       +41.49    0            +0.75     0         0      4,290         line poison ECO, fix stage
   2026-12-24  slice       sources, all     before    ECO fix        -71.5     -2,785       -116.2    0         0      not kept      line poison ECO, clock sources
                                            ac8cae1
   2026-12-24  slice       sources, BUFx2   before    ECO fix        -20.8     -141         -47.5     0         0      not kept      line poison ECO, clock sources
                           at centre        ac8cae1
   2026-12-24  slice       sources, BUFx4   5a853f4   ECO fix 1      -14.3     -36          -10.4     0         0      -             line poison ECO, clock sources
   2026-12-24  slice       pass 2, 10%      5a853f4   ECO fix 2      -14.8     -32          +6.0      0         0      -             line poison ECO, clock sources
   2026-12-24  slice       pass 2, 40%      cabfc88   ECO fix 2      -11.8     -67          +6.2      0         0      -             line poison ECO, clock sources
   2026-12-24  slice       pass 3           cabfc88   ECO fix 3      -11.1     -61          +6.0      0         0      -             line poison ECO, clock sources
   2026-12-24  slice       ECO result       cabfc88   sign-off       -11.14    -61          +6.04     0         0      4,139         line poison ECO, clock sources
   2026-12-24  slice       pass 4, routed   after     ECO fix 4      -11.8     -70          +5.8      0         0      not in flow   line poison ECO, clock sources
                           violators        7551779
   2026-12-24  top         reassembled      cabfc88   sign-off       +41.49    0            +0.75     0         0      4,290         line poison ECO, clock sources
   2026-12-24  slice       bank scheduler   38a262c   global route   -52.12    -400.49      +6.07     0         -      -             bank scheduler, register decode
   2026-12-24  slice       per-bank muxes   bf10ae1   global route   -         -            -         13        -      not kept      bank scheduler, register decode
   2026-12-24  slice       release run      a285d05   final          +18.29    0            +5.66     0         0      3,897         bank scheduler, register decode
   2026-12-24  top         release run      a285d05   final          +20.90    0            +5.97     0         0      4,248         bank scheduler, register decode
   2026-12-24  slice       gate copies      e9d6227   final          -7.26     -9.70        +5.69     0         0      3,940         bank scheduler, register decode
   2026-12-24  slice       SLVT swaps       ebf90e3   sign-off       +9.95     0            +2.23     0         0      3,940         bank scheduler, register decode
   2026-12-24  top         ECO route        fdd499e   final          +44.00    0            +4.69     0         0      4,259         top and late change, new slice
   2026-12-24  top         sign-off         fdd499e   sign-off       +48.02    0            +4.69     0         0      4,259         top and late change, new slice
   2026-12-24  slice       line poison ECO  2cd24e0   ECO GR         -         -            -         1,116     -      not kept      top and late change, new slice
   2026-12-24  slice       limit 1,200      de16c13   ECO DR         -259.0    -44,023      -62.6     1,116     4,209  not kept      top and late change, new slice
   2026-12-25  slice       spread 0.1       7fed596   ECO DR         -439.6    -85,196      -90.0     213       1,644  not kept      top and late change, new slice
   2026-12-25  slice       padded spread    927107c   ECO DR         -752.2    -58,501      -242.5    6         3,068  not kept      top and late change, new slice
   2026-12-25  slice       fresh-session    e590f2f   ECO final      -459.4    -24,510      +6.0      1         0      not kept      late change, routed result
                           route
   2026-12-25  slice       gate list after  f5d17d9   ECO final      -301.8    -9,359       -3.2      9         0      4,408         late change, routed result
                           sweeps
   2026-12-25  top         mended views     17a8476   sign-off       +31.48    0            +3.34     0         0      4,236         slice views extraction
   2026-12-25  top         output loads,    5c5e88f   sign-off       +31.49    0            +2.94     0         0      4,238         slice views extraction
                           rebuilt
   2026-12-25  slice       rebuilt          ebf90e3   sign-off       +9.95     0            +2.23     0         0      3,940         slice views extraction
                                            (flow)
   2026-12-25  slice       late change      9b8be38   ECO final      -233.67   -29,050      -27.78    5         0      4,405         slice views extraction
   2026-12-25  slice       read counts      f5b5165   ECO legalize   -         -            -         -         -      not kept      read counts kept
                           kept
   2026-12-25  slice       fix pass 3,      8486bbe   ECO final      -211.5    -30,001      -24.9     8         0      not kept      read counts kept
                           fresh session
   2026-12-25  slice       read counts      8486bbe,  ECO stage      -365.9    -14,081      -31.2     195       0      -             read counts kept
                           kept             dc6f151
   2026-12-25  slice       read counts      dc6f151   sign-off       -259.53   -336         +6.21     2         0      4,386         read counts kept
                           kept
   2026-12-25  slice       loading kept     ef1ed22   ECO stage      -678.8    -163,673     -108.7    0         0      -             read counts kept
   2026-12-25  slice       loading kept     ef1ed22   sign-off       -102.75   -749         +6.25     0         0      4,312         read counts kept
   2026-12-25  top         reassembled      ef1ed22   sign-off       +31.49    0            +2.94     0         0      4,238         read counts kept
   2026-12-26  slice       sweep in name    66f7160   ECO stage      -425.9    -10,748      -67.0     0         0      -             repeatable late change
                           order
   2026-12-26  slice       release run,     3fca8fc   sign-off       -42.79    -            -         -         -      -             repeatable late change
                           late change,
                           18 slews, four
                           moved start
                           cells
   2026-12-26  slice       four fix passes  91a2bfc   sign-off       +8.48     0            +6.23     0         0      4,316         repeatable late change
   2026-12-26  top         reassembled      91a2bfc   sign-off       +31.49    0            +2.94     0         0      4,238         repeatable late change
   2026-12-27  slice       fifth pass,      before    ECO fix 5      +7.5      0            +4.9      0         0      not kept      late change, routed wires
                           trial by hand    4c026a6
   2026-12-27  slice       five fix passes  4c026a6   sign-off       +7.52     0            +4.88     0         0      4,317         late change, routed wires
   2026-12-27  top         reassembled      4c026a6   sign-off       +31.49    0            +2.94     0         0      4,238         late change, routed wires
   2026-12-27  slice       release run      383e94c   sign-off       +9.95     0            +2.23     0         0      3,940         release run of the late change
   2026-12-27  top         release run      383e94c   sign-off       +31.49    0            +2.94     0         0      4,238         release run of the late change
   2026-12-27  slice       release run,     383e94c   sign-off       +7.52     0            +4.88     0         0      4,317         release run of the late change
                           late change
   2026-12-27  top         release run,     383e94c   sign-off       +31.49    0            +2.94     0         0      4,238         release run of the late change
                           late change
   ==========  ==========  ===============  ========  =============  ========  ===========  ========  ========  =====  ============  ===============================

The records in this folder are "Slice size and the miss-table entries",
"Slice timing at placement", "Slice routing", "Slice routing, second
pass", "Slice sign-off, first run", "Slice clock tree", "Slice closure to
sign-off", "Slice ECO on the routed database",
"Slice line poison ECO", "Slice line poison ECO, routing", "Slice line
poison ECO, later rounds", "Slice line poison ECO, causes of the misses",
"Slice line poison ECO, frozen guides and places", "Slice line poison
ECO, in-place rounds and result", "Slice line poison ECO,
threshold-voltage swaps", "Slice line poison ECO, repair parasitics and
leaves", "Slice line poison ECO, fix stage", "Slice line poison ECO, clock
sources and fix passes", "Bank scheduler, register decode and scan
enable", "Top and late change on the rescheduled slice", "Late change on
the rescheduled slice, routed result", "Slice views with their extraction,
top built again", "Read counts kept in the late change", "Repeatable late
change", "Late change, repair on the routed wires", "Release run of the late
change", "Release runs",
"Top routing",
"Top, first complete run" and "Top closure, first pass". The implementation
chapter gives the figures of the latest placements. ``signoff.csv`` holds the
main figures of both levels' whole sign-off runs, written by ``signoff run
signoff/cauca_slice.toml --record`` (slice database of flow commit
``ebf90e3``, SIGNOFF PASS) and ``signoff run signoff/cauca_mshr.toml --record``
(top database of flow commit ``5c5e88f`` on that slice's views, SIGNOFF
PASS), both run again on a replaced machine, against which later runs are
compared; the top's rows of flow ``fdd499e`` are in this file as of commit
``5c5e88f``.
Its rows of the two late-change configurations come from the runs on the
changed slice of the ECO stage of ``66f7160`` and the five fix passes of
``4c026a6`` on the slice of ``ebf90e3`` and on the top reassembled with it
(both SIGNOFF PASS, run record "Late change, repair on the routed
wires"); those of the four fix passes of ``91a2bfc`` are in this file as
of commit ``5f9fcd9``, those of the stage
and fix passes of ``ef1ed22`` as of commit ``3fca8fc``,
the figures of the stage of ``8486bbe`` with the fix passes of
``dc6f151`` are in that record only, those of the stage and fix passes of
``9b8be38`` are in this file as of commit ``fbd7113``, those of the stage of ``f5d17d9`` are in this
file as of commit ``5c5e88f``, and those of the stage of ``0c1b2e4`` with the fix stage of
``cabfc88`` on the earlier slice are in this file as of commit
``4556353``, those of ``0c1b2e4``'s fix stage as of commit ``a4c45bb``, those
of ``a8043cd`` as of commit ``ab8fd9a`` and those of ``c77a58a`` as of
commit ``2613eb8``.
