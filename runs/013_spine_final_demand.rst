Spine with the final revision's demand
======================================

Review finding R9 asks that the spine carry the final revision's buses with
no overflow in global route. The final revision's probe return and its 8%
more logic are not in this netlist, so their demand is modelled: the placed
top of commit 95caa48 is routed globally once as it is and once with 16% of
the spine's M4 and M6 capacity taken off by a region adjustment over the
spine (``make top-congestion``, ``SPINE_RESERVE=0.16``). The 16% is the
specification's estimate of the extra nets along the spine, about 464 on top
of the base revision's 1,936, over the spine's 2,913 M4 and M6 tracks
(Sizes and margins, Spine and M6 band).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base demand
     - With the final revision's share taken off
   * - nets across the cut between the bank columns
     - 1,992
     - 1,992
   * - M4 / M6 guides across the cut (tracks)
     - 827 / 472 (1,665 / 1,248)
     - 807 / 473 (1,665 / 1,248)
   * - M4 usage over the die
     - 25.8%
     - 28.4%
   * - overflow after the last iteration
     - 0
     - 0
   * - tightest area
     - 118%, at the data memory's pins
     - 118%, at the data memory's pins

The global router leaves no overflow with the reserve in place, so R9 holds
on this model of the final demand. The model takes capacity away evenly
over the spine, while the real return bus converges on the west edge and on
the 2:1 registers of each pair. The final revision's own netlist must still
be routed before R9 is closed for good.
