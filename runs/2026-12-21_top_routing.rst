===========
Top routing
===========

The top was taken from its floorplan to detailed routing on the slice views
of the slice's global-route database (``VIEW_STAGE`` = ``5_1_global_route``),
with 4 threads, on the spine RTL from before its slice-facing ports were
registered (flow commit ``7798aac``).

Clock tree and global route
===========================

The top's tree drives the spine's registers and the four slice clock pins,
with delay stages so that the slices' registers meet the spine's mean
arrival. Every switching port is buffered before hold repair. Global routing
on M2 to M7 had no overflow:

::

   M3              381403        148229           38.86%             0 /  0 /  0
   M5              423185        174522           41.24%             0 /  0 /  0
   M7              322889         63883           19.78%             0 /  0 /  0

Setup is missed at the slices' ``fetch_ready`` pins, by 169.3 ps at
``u_slice0``, and by up to 24.4 ps at the slices' ``install_ready`` pins:

::

   u_slice0/fetch_ready (cauca_slice)    799.10  968.36 -169.26 (VIOLATED)
   u_slice2/install_ready (cauca_slice)  674.50  698.85  -24.35 (VIOLATED)

These are the spine paths that flat timing also finds (design review,
findings F1 to F4). The fetch merge's round robin makes each slice's
``fetch_ready`` from the four slices' ``fetch_valid`` in the same cycle, so
no placement can meet them. The spine RTL was changed to register every
slice-facing port, and the top is implemented again on that RTL.

.. table:: Top from the clock tree to global route

   ==============  ==========  ==========  ==========  ==========  ==========
   Stage           WNS (ps)    TNS (ps)    Hold (ps)   Overflow    Cells
   ==============  ==========  ==========  ==========  ==========  ==========
   Clock tree      -165.79     -597.64     +6.11       -           -
   Global route    -169.26     -676.30     -4.20       0           20,473
   ==============  ==========  ==========  ==========  ==========  ==========

Detailed route
==============

The router's passes on the top left 6,346, 875, 605, 40, 9, 9, 10, 3, 3 and
then one violation, a spacing on M3 between a signal net and a VSS shape of
the grid at (113.148, 228.389) um in the spine column:

::

   violation type: Metal Spacing
   	srcs: net:net4116 net:VSS
   	bbox = (113.1480, 228.3890) - (113.1660, 228.4030) on Layer M3

From the eleventh pass on, the router repeated its stubborn-tile passes on
that one violation, about two minutes each. The run was stopped in its 27th
pass, because the spine RTL it implements had since been replaced by the
registered slice boundary, so the top has no routed database, GDS or
sign-off run yet. A power-grid via stack that a signal must pass that
closely is the first place to look in the next top run.
