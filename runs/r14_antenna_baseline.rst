r14: release 1.3's layout rebuilt, and the strict antenna deck on its GDS
=========================================================================

Sign-off's antenna check runs ``check_antennas``, which sees of an SRAM only
what its LEF states, and the kit's antenna deck lets any diffusion on a net
protect every metal layer, even one below the layer that first joins it to
the net. This run rebuilt release 1.3's layout and read its GDS with a strict
copy of the kit's deck, in which a layer's metal is left out of the
cumulative ratio only where at least 0.16 um2 of diffusion joins the net
through that layer or one below it.

The run
-------

A clean clone of 9568be1 with an empty build folder (release 1.3's sources,
since the commits after 54ad477 change only the README, ``doc/`` and ``runs/``),
then ``make layout NUM_CORES=8``, 10:23 to 11:34 on 2026-12-27, on a machine
with no earlier build. Every stage report equals run r12's and r13's:
detailed placement +0.251 / -0.168 ns, the clock tree after repair +0.030 /
+0.049 ns, and the ECO stage's two rounds::

    round 1: setup -0.002 ns, TNS -0.002 ns, hold 0.127 ns, 0 slew and 0 capacitance misses, 596 s

with round 2 ending at +0.018 ns and 88,845 cells, as in run r13. The flow's
own antenna check, ``check_antennas``, reported 0 nets after detailed route
and at the end.

The strict deck
---------------

``scripts/check_antenna.py`` (as committed in 7ba27ab) wrote the strict copy
of the kit's ``antenna.drc`` and ran it on ``build/flow/6_final.gds`` with 4
threads, 11:38 to 11:56. It failed::

    Ant.b_Metal3: 10 markers (7.1 Ant.b_Metal3: Max. ratio of cumulative Metal3 area to connected Gate area (without protection diode) = 200.0.)
    Ant.b_Metal4: 10 markers (...)
    Ant.b_Metal5: 10 markers (...)
    Ant.b_TopMetal1: 10 markers (...)
    Ant.b_TopMetal2: 10 markers (...)
    31 rule categories, 50 markers
    check_antenna: 50 antenna markers in .../flow/6_final.gds

Each marker is a gate inside an SRAM, two gates to a net. Five nets break the
cumulative ratio of 200 from Metal3 up, the same ratio on each layer since
nothing above Metal3 adds to it. The pins were found by matching each net's
Metal3 ratio in ``check_antennas -verbose`` on this run's final database
(equal to the second decimal):

==============================  ========  ======  ==========  ==============
SRAM pin                        Metal1-2  Metal3  cumulative  check_antennas
==============================  ========  ======  ==========  ==============
composite bank 3 ``A_ADDR[7]``  69.6      176.7   246.2       183.2
composite bank 3 ``A_ADDR[6]``  56.4      176.9   233.3       177.6
feedback bank 3 ``A_ADDR[1]``   42.9      179.9   222.8
feedback bank 0 ``A_DIN[26]``   11.2      195.8   207.0
feedback bank 3 ``A_DIN[20]``   12.3      193.8   206.1
==============================  ========  ======  ==========  ==============

The Metal1-2 part holds the SRAM's own wire from the gate to its pin and the
block's wire on those layers. The Metal3 part is the block's route, with no
driver or diode joined below Metal4. ``check_antennas`` counts the block's
wire only: on ``A_ADDR[7]`` it gives 6.51 on Metal2, 176.67 on Metal3 and a
cumulative 183.19 against 200, and on Metal4, where the driver (a repair
buffer) joins, a limit of 28,272. So the SRAM's own wire behind that pin is
about 63 of the ratio. The last column gives its cumulative Metal3 figure for
the two nets that were read in full.

``scripts/report_sram_diodes.tcl`` on this run's final database fails too:
573 of the 576 pins that the new flow gives a diode have none on their net.
The three that have one got it from the router's antenna repair.

What followed
-------------

The flow now adds a diode on each driven SRAM input and on each gate that an
SRAM output drives (run r15, ``r15_sram_diodes.rst``), and the strict deck
became an own check of ``make signoff``.
