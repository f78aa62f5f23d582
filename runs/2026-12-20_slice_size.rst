========================================
Slice size and the miss-table entries
========================================

The first full-size synthesis of the slice was run at the planned 16
miss-table entries and again at 20, to set ``MISS_ENTRIES`` within the
accepted range of 12 to 24 from measured cell counts.

Both runs used the project's Yosys script (LVT first, flops mapped to
``DFFHQNx*``, ABC mapping for delay at the slow corner), slice RTL at commit
``43a3ce5``. The spine figure is the Yosys estimate of the spine alone at
commit ``e67fbf0`` (14,064 cells, 3,984 flops), with the slices and clock
gates as black boxes. The spine's request FIFO grows with the entry count by
a few hundred cells, which is not included in the 20-entry row.

.. table:: Synthesized cells by entry count

   ================  ==========  ==========  ============  ============  ============
   ``MISS_ENTRIES``  Slice       Slice       Clock gates   Unit total    Against the
                     cells       flops                     (4 slices +   plan (118,000)
                                                           spine)
   ================  ==========  ==========  ============  ============  ============
   16                25,490      4,347       110           116,024       -1.7%
   20                27,213      4,663       114           122,916       +4.2%
   ================  ==========  ==========  ============  ============  ============

The slice estimate is 26,000 cells. At 16 entries the slice is 510 cells
(2.0%) under it and the unit total 1.7% under 118,000. At 20 entries the
slice is 1,213 cells (4.7%) over it and the total 4.2% over. ``MISS_ENTRIES``
stays at 16, which is nearest to both estimates and is the planned value. Nothing was
padded. The slice cell count includes the nine macros.

Note that the 20-entry run was stopped after synthesis, because placement
was not needed for the decision.
