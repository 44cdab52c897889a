Routing in the timing ECO
=========================

Both ECO rounds of the clean run at commit b6a843e stopped their incremental
detailed route on DRT-1231 and fell back to routing the whole block, about
20 minutes a round::

    [ERROR DRT-1231] Pin u_registers.trailer_word\[243\]$_DFFE_PN0P_/RESET_B does not have access point
    eco: a pin without access point stopped the incremental route, routing every net again

and the second round's full route ended with 431 markers of the router's
own (368 met1 shorts, 63 spacing), which were not examined then.

The access point stop
---------------------

The router raises DRT-1231 when a pin of a net in one of its windows has no
access point inside that window. In an incremental route a kept net enters
a window with its old wire, which reaches its pin where the full route's
access points were, while the access points computed anew in the ECO
session can lie outside the window. Every stop seen was a ``RESET_B`` pin
of a register on a reset net that the round had not touched.

``flow/lib/reroute.tcl`` catches the stop, reads the pin from the router's
log, takes the wire off that pin's net and routes again. The same pin
stopping twice takes off the nets whose global route passes within 2, 8
and then 24 um of it. In the first round of the clean run at commit
42d3d73 this passed both stops, ``u_registers.shadow_coefficient[59]`` and
``u_registers.count[21]``, with one net each, and the incremental route of
the round's 343 nets then ran to its end.

The router's markers
--------------------

That route ended with 1,349 markers. Routing the 507 marked nets again
ended with exactly the same 1,349, and so did the route of the whole block
after it and each antenna round. The saved database does not carry them.
The router's own checker (``drt::check_drc``) on the round's saved
``5_3_eco.odb`` finds no marker above li1, only 62 li1 markers inside
standard cells, the same kind as the 51 it finds on the full route's
``5_route.odb``, whose router reported none. 830 of the 1,349 lie within
0.5 um of the edges of the router's 48.3 um tiles (7 gcells). The 431
markers of the earlier second round were of the same kind: the checker
finds 48 li1 markers and nothing else on that round's ``5_4_eco.odb``, and
sign-off's DRC deck and LVS found nothing on its GDS. So the router's report
at the end of a route on an already routed block is not a measure of the
wires, and chasing it cost the first round of the run at 42d3d73 85 minutes.

From the commit after that run, the routine judges a route by the checker
on the saved wires instead, above li1, and routes the nets of those markers
once more, and then the whole block, only where the checker finds any.

The round's long nets
---------------------

The balancing had also resized 44 clock gates, and the repair 10 flops, on
the clean run's first round. A new cell moves their pins, so their scan
enable nets, about 100 pins each across the convolution, were routed
again. From commit 42d3d73 the ECO's balancing leaves the gates alone and
its repair gives no flop or gate another cell, and the round touched 343
nets instead of 526.

.. list-table::
   :header-rows: 1

   * - Round, run
     - Nets taken up
     - Access point stops
     - Router markers at the end
     - Checker markers above li1 on the saved database
   * - first, commit b6a843e
     - 526
     - 1, then the whole block
     - 0
     - not run
   * - second, commit b6a843e
     - 162
     - 1, then the whole block
     - 431
     - 0
   * - first, commit 42d3d73
     - 343, then 507, then the whole block
     - 2, one net each
     - 1,349
     - 0
