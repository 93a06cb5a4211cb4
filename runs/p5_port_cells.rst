p5: port buffers and port registers held at their pins
======================================================

In run r3 the ``coef_*`` port buffers and port registers were placed freely by
timing-driven global placement. The registers ended up between the solver and
the centre (``coef_write`` at x = 395 um, ``coef_commit`` at 658 um, the pins
at about 1,743 um), and the buffers anywhere on the way. The outputs then
carried the block's own wire as pin capacitance, and ``coef_commit``'s buffer
saw a slew of 1.12 ns at the placement estimate.

We now put each port buffer on the free site nearest its pin right after
``buffer_ports``, then the register behind it on the next free site, and hold
both (FIRM) through global placement. They are released with the bank
registers, for repair and legalization. Each cell keeps one free site on either
side, the padding that detailed placement gives it. A buffer that reaches more
than two flops (``scan_en``, ``scan_mode``) gets no register held.

Port registers
--------------

The RTL registers every port at the edge, with these exceptions. Their
places in run r3 are read from ``3_place_detail.odb``.

=================  =====================================================  ==========================
ports              register                                               r3 place (x, y um)
=================  =====================================================  ==========================
``tx_*``           ``composite_word``, ``composite_valid`` (top)          1,400 to 1,795, 652 to 709
``fb_*``           ``feedback_word``, ``feedback_valid`` (top)            1,294 to 2,015, 142 to 183
``coef_*``         ``coef_data``, ``coef_index``, ``coef_write``,         395 to 1,509, 505 to 792
                   ``coef_commit`` in ``u_coef_port``
``pkt_in_*``       ``in_word``, ``in_valid`` in ``u_bridge``              19 to 30, 410 to 603
``pkt_out_*``      ``pkt_out_data``, ``pkt_out_last``,                    19 to 34, 119 to 391
                   ``pkt_out_valid``, ``pkt_in_ready`` in ``u_bridge``
``pkt_out_ready``  none, it enters ``out_free`` through two gates
``rst_n``          ``u_rst_n_core`` and ``u_rst_n_fabric`` synchronizers  19 to 46, 51
``fab_rst_n``      ``u_fab_reset`` synchronizer                           19, 289 to 297
``scan_*``         first and last flop of each chain, set by the stitch
=================  =====================================================  ==========================

Runs
----

Both runs start from a copy of r3's ``2_floorplan.odb`` and run
``global_place.tcl``, ``scan_stitch.tcl`` and ``detail_place.tcl`` with 3
threads. The reference run uses the scripts of the commit before this one, so
that it differs from r3 by the wire estimate and long-wire repair of run g1.
``scripts/report_port_placement.py`` gives the distances, centre to centre and
Manhattan, from a pin to the first cell on its net and from that cell to the
port register (the farthest one for the reset synchronizers). Timing is
``report_stage``'s, at the slow corner with ideal clocks.

========================================  ==========  ==========  ==========
worst distance (um)                       r3          reference   p5
========================================  ==========  ==========  ==========
``tx_*`` pin to buffer                    398         323         28
``tx_*`` buffer to register               71          440         81
``fb_*`` pin to buffer                    547         421         24
``fb_*`` buffer to register               119         314         40
``coef_*`` pin to buffer                  1,340       440         24
``coef_*`` buffer to register             922         1,126       64
``pkt_*`` pin to buffer                   286         231         44
``pkt_*`` buffer to register              313         364         48
``rst_n``, ``fab_rst_n`` pin to buffer    377         207         23
``rst_n``, ``fab_rst_n`` to synchronizer  53          285         35
========================================  ==========  ==========  ==========

The scan ports are placed by the stitch and are the same in every run (pin to
cell 34 to 37 um). Their chains start and end where the stitch order puts them,
up to 3.6 mm from the pin.

=====================================  ==========  ==========  ==========
placement figure                       r3          reference   p5
=====================================  ==========  ==========  ==========
setup WNS, global placement (ns)       -0.224      -0.182      -0.827
setup TNS, global placement (ns)       -2.219      -0.329      -6.206
accumulate loop, global placement      +0.442      +0.236      +0.521
setup WNS, detailed placement (ns)     +0.099      +0.152      +0.119
setup TNS, detailed placement (ns)     0.000       0.000       0.000
accumulate loop, detailed placement    +0.345      +0.376      +0.513
hold WNS, fast, detailed placement     -0.179      -0.185      -0.144
HPWL after detailed placement (um)     3,559,345   3,608,061   3,635,581
cells                                  77,848      80,926      80,924
``coef_*`` wire on the port net (pF)   0.235       0.077       0.004
slew into a ``coef_*`` buffer (ns)     1.120       0.328       0.233
=====================================  ==========  ==========  ==========

The last two rows are the placement estimate (``estimate_parasitics
-placement``, slow corner, with the present wire estimate) on each
``3_place_detail.odb``. The worst port path slacks at detailed placement
move from 3.344 to 3.697 ns (``tx_*``), 3.081 to 3.407 ns (``fb_*``) and
2.102 to 3.155 ns (``coef_*``), reference to p5. The
paths into the ``coef_*`` registers, which now start in the solver and end at
the pins, keep 1.845 ns.

The HPWL grows by 0.8% over the reference. Apart from the coefficient port's
own registers, the units keep their places along the strip to within 65 um
(mean x of each unit's flops). In the west
third the command unit and the packet bridge now sit north of the middle and
the solver south of it, the other way round from the reference, so the median
cell moved 193 um against the reference. Two earlier tries of this change,
which differed only in the padding and the search reach, moved the median
cell 84 and 88 um from p5 and ended detailed placement at +0.234 and +0.140 ns
(accumulate loop +0.681 and +0.379 ns). Global placement's own figures vary
more than that between them (WNS -0.059 and -0.700 ns), and the worst paths
there are inside the solver (``solver_read_index`` to ``f_im`` and ``g_im``),
not at the ports.

The floorplan check passes on p5's ``3_place_detail.odb`` (bank registers
within 34.8 um of their DOUT pins, 8 chains, 7,838 scan flops), and
``check_placement`` passes in detailed placement.

Open items
----------

* Clock tree, routing and sign-off were not run on this placement, so the
  routed pin capacitance and the timing models are still r3's.
* Synthesis merged ``commit_pulse`` into ``coef_commit``, which the RTL keeps
  apart, so the port register at the pin also drives the solver's commit
  logic, through a repair buffer beside it.
* ``pkt_out_ready`` has no port register. It reaches ``pkt_out_valid`` and the
  response pop through two gates, with 7.9 ns of slack.
* The channel between the first two banks holds 70 buffers and 70 registers.
  ``tx_valid``'s register is the farthest, 81 um from its buffer.
