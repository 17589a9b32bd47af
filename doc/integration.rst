Integrating ancd
================

``ancd`` is delivered as one hard macro on IHP SG13G2, 2,358.72 by 1,474.20 um, with its
origin at the south-west corner and no ring. The headset die places four instances in a
row, each abutting its west neighbour, and the earbud die places one. The sample bus and
the result bus enter at the west edge and leave at the east edge, so that the east pins of
one instance land on the west pins of the next. Clock, reset, instance strap and scan
pins are on the north edge, and the supply pins are TopMetal1 stripes across the whole
height.

The block has these releases:

=======  ============  ==========  ============================================================
Release  Commit        Layout run  State
=======  ============  ==========  ============================================================
1.5      5ae809c       r29         signed off, views in ``views/`` at that commit
1.6      3d771cc       r31E        signed off, a functional ECO of r29, views in ``eco/views/``
                                   at that commit
1.7      main branch   r37         release 1.6's design with five function faults mended, laid
                                   out anew; views in ``views/``; not signed off while
                                   ``power_mw`` is open
2.0      none yet      none yet    not started: clock gating of the register banks
=======  ============  ==========  ============================================================

Release 1.6 keeps the outline, the pins and the pin order of release 1.5, and works as
release 1.5 does in mode ``func``. It differs only in what a scan shift does to the
memories and to the register that holds ``inst_tag`` (Scan, below). Release 1.7 keeps
that behaviour, since its sources hold release 1.6's changes, and keeps the outline, the
pins and the pin order; it mends five function faults (the README lists them) and is a
new layout, so its timing figures are its own. Each release has a netlist,
parasitics, models and an abstract of its own. Use the views of the release whose GDS you
place, and do not mix them.

Releases 1.5 and 1.6 were signed off under the limits and testbench committed with them,
which set no power budget. The locked limits add one (Power, below), which neither
release 1.6 nor release 1.7 meets. The measured figures come from run r29, built from a
clean checkout (``runs/r29_clean_rebuild.rst``), unless a line names r31E
(``runs/r31_release.rst``) or r37, the layout of release 1.7 (``runs/r37_mends.rst``).

Pins
----

Offsets are to the pin centre, in um, from the south edge for west and east pins and
from the west edge for north pins. Every signal pin is 0.30 um wide and 1.00 um deep.
The hand-off file ``ancd_pins.csv`` lists each pin with its edge, layer, offset and
rectangle.

====================================  =====  =========  ===========================================
Pins                                  Edge   Layer      Offsets
====================================  =====  =========  ===========================================
``res_in[i]``                         west   Metal3     637.14 + 1.68 i (637.14 to 699.30)
``smp_in[i]``                         west   Metal3     700.98 + 1.68 i (700.98 to 830.34)
``res_out[i]``, ``smp_out[i]``        east   Metal3     the offset of ``res_in[i]``, ``smp_in[i]``
``scan_in[7]`` to ``scan_in[0]``      north  Metal2     1126.56 to 1160.16, 4.80 apart
``scan_en``, ``test_mode``            north  Metal2     1164.96, 1169.76
``rst_n``, ``clk``                    north  Metal2     1174.56, 1179.36 (the die centre)
``inst_tag[1]``, ``inst_tag[0]``      north  Metal2     1184.16, 1188.96
``scan_out[7]`` to ``scan_out[0]``    north  Metal2     1193.76 to 1227.36, 4.80 apart
``VSS``, 31 stripes                   over   TopMetal1  2.20 wide, centres at 33.76 + 75.60 k
``VDD``, 30 stripes                   over   TopMetal1  2.20 wide, centres at 71.56 + 75.60 k
====================================  =====  =========  ===========================================

The functions of the ports and the beat formats are in ``interface.rst``.

Abutting a row of four
----------------------

Place the four instances in R0 at the same y, each 2,358.72 um east of the one before, so
that the die edges touch. Nothing but the bus pins reaches the west or east edge, and the
bus pins of neighbours then meet pin to pin with no wire between them. Tie each
instance's ``inst_tag`` to its own value (0 to 3, in any order along the row). The strap is
taken to be static while the clock runs.

Both buses pass each instance through three register stages, so a beat takes 12 cycles
from the west end of the row to the east end. The bus has no flow control. Drive the west
end as follows:

* ``smp_in`` carries the sample, band and configuration beats, each with the tag of the
  instance that is to consume it. Every beat also passes east unchanged.
* ``res_in`` carries empty result slots (``valid`` 0) whose owner tag rotates through 0,
  1, 2 and 3, one slot a cycle. Each instance fills only the empty slots that it owns.

The east end must take a beat on both buses in every cycle. It receives every sample beat
that entered the row, and the result slots, of which those with ``valid`` 1 carry a result
from the instance named by their tag. Each instance thus gets one slot in four, 192 in a
sample period, which covers its busiest period (about 165 slots).

Earbud
------

The earbud places one instance, with its ``inst_tag`` tied to any value. The same rules
apply at its west and east pins, which now face your logic. You can send every empty slot
with the instance's tag instead of a rotating tag, which gives it four times as many
slots.

Clock
-----

``clk`` is on the north edge at the die centre, on Metal2. The block has one clock,
147.456 MHz (6.781 ns) in mode ``func`` and 25 MHz (40 ns) in mode ``shift``. Its own tree
starts at the pin, so the registers inside are clocked later than the pin by the insertion
delay below. The Liberty models carry it as their clock tree path arcs.

======  ===========  ================  =================  ==================  =============
Corner  Pin (pF)     Earliest (ns)     Latest (ns)        Mean of registers   Source
======  ===========  ================  =================  ==================  =============
slow    0.020        1.516             1.976              1.777               r29 models
typ     0.020        0.977             1.275              1.147               r29 models
fast    0.021        0.681             0.878              0.794               r29 models
slow    0.020        1.563             2.040              1.796               r37 models
typ     0.020        1.027             1.311              1.161               r37 models
fast    0.021        0.718             0.901              0.806               r37 models
======  ===========  ================  =================  ==================  =============

The mean arrival is taken over every register, the memories aside, from the clock pin with
no driver in front of it. Each model also records it in its ``comment`` attribute. The
models of release 1.6 (r31E) record the same mean arrivals, and their clock tree arcs lie
within 1 ps of r29's. Release 1.7 (r37) has a tree of its own, about 20 ps later on
average and 64 ps later at its latest register at the slow corner: use the rows of the
release that you place.

Deliver the clock to every instance of a row at the same time. In a row the joint paths
run from the east port registers of one instance to the west port registers of the next.
The specification's budget allows the clock of the west instance to be up to 0.819 ns
later than that of its east neighbour. The other way, the east instance may be no later
than the joint's hold slack, which was 0.272 ns at the fast corner in the flat timing of
r29 and is 0.161 ns on r37 (release 1.7).

Port budgets
~~~~~~~~~~~~

The block is closed against the budgets below. Each external delay counts from the mean
register arrival in the table above, so your registers that drive the west pins and those
that take the east pins must be clocked that long after the macro's ``clk`` pin, at the
same corner.

==============================  =====================  ============  ============
Ports                           Mode                   Input delay   Output delay
==============================  =====================  ============  ============
``smp_in``, ``res_in``          func                   0 to 3.7 ns
``smp_out``, ``res_out``        func                                 0 to 3.7 ns
``scan_in``, ``scan_out``       func                   0 to 3.7 ns   0 to 3.7 ns
bus and scan ports              shift                  0 to 10 ns    0 to 10 ns
``inst_tag``                    every mode             0 to 0.5 ns
``scan_en``, ``test_mode``      every mode             0 ns
==============================  =====================  ============  ============

The budgets assume a clock uncertainty of 0.2 ns for setup and 0.05 ns for hold, 5% OCV
on cells and nets, an ``sg13g2_buf_4`` driving each input and 15 fF on each output.
``rst_n`` may fall and rise at any time and must reach the block within one period. Both
edges pass a two-stage synchronizer, so neither has a hold check, and the block resets
only with the clock running.

From release 1.6 on, ``scan_en`` also reaches the 12 memory enables through the gates that
hold them at 0 in shift. With its budget of 0 ns, those paths on r31E had at least 2.019
ns of setup (slow corner) and 0.531 ns of hold (fast corner) in the ``func`` period. That
check was ``make eco-check-scan-enable`` at commit 3d771cc, and it is now ``make
check-scan-enable``. The sign-off modes hold ``scan_en`` constant and do not time these
paths.

Timing with the models
~~~~~~~~~~~~~~~~~~~~~~

Read one corner's model in each timing session. The models are written for mode
``func``: ``scan_en`` and ``test_mode`` carry no arc, and shift timing is for the netlist
with its SPEF and ``ancd_shift.sdc``. Each setup and hold arc is one value, found with an
``sg13g2_buf_4`` driving the pin, and each clock-to-output arc is a table on the load. An
output pin's capacitance is the block's own net from its driver to the pin, which the
timer adds to your load.

The models hold no OCV of their own. Your derates reach their clock-to-output arcs, but
not the block's clock tree behind a setup or hold arc, so a joint timed on the models
reads more hold slack than flat timing of the routed instances does:

=================================  ===============  ===============  ===============  ===============
Joint of two instances, r29        Setup, slow      Hold, slow       Setup, fast      Hold, fast
=================================  ===============  ===============  ===============  ===============
on the models                      3.269 ns         0.870 ns         5.191 ns         0.339 ns
flat, netlists with sign-off SPEF  3.105 ns         0.701 ns         5.126 ns         0.272 ns
=================================  ===============  ===============  ===============  ===============

On r08, pin by pin, the models read hold 0.10 ns (slow) and 0.05 ns (fast) more
optimistic than flat timing in the median, and up to 1.35 ns at pins whose nets run far
inside the block (``smp_out[73]``, ``res_out[4]``). On r29 the joint's worst hold is
0.169 ns (slow) and 0.067 ns (fast) more optimistic on the models. Time the joints of a
row flat, with each instance's netlist and SPEF, as ``scripts/abut_timing.tcl`` does,
rather than trust the models' hold slack there.

Reset
-----

``rst_n`` is active low. Assert it for at least 16 cycles with the clock running and the
source at the west end idle (``valid`` 0 on both buses), with ``scan_en`` and ``test_mode``
at 0. In a row, reset all four instances together, so that the 12 bus stages flush and no
receiver sees a beat from before the reset. The bus stages have no reset, so a reset
instance passes traffic unchanged.

After the release, the reset passes the two-stage synchronizer and a sweep writes 0 to
every memory word in 256 cycles. Until the sweep ends the instance consumes no beat and
fills no slot. Counting the first rising edge with ``rst_n`` high as edge 1, the first beat
consumed is the one taken into the west port register at edge 259. Write the
configuration after that.

Scan
----

========================  ===========================================================
Port                      Use
========================  ===========================================================
``test_mode``             1 for capture and shift. It bypasses the reset synchronizer,
                          so ``rst_n`` drives the resets directly and must stay high.
``scan_en``               1 to shift, at 25 MHz. The slot fill is off and every memory
                          is disabled while it is 1 (release 1.5 leaves the memories
                          enabled).
``scan_in[c]``            input of internal chain c
``scan_out[c]``           output of internal chain c
========================  ===========================================================

Every register except the 348 bus stages, the first stage of the reset synchronizer and
the two registers that hold ``inst_tag`` (``bus_if.own_tag``) is on one of the eight
internal chains. The flow stitches the chains by location, so their lengths change with
each layout. In release 1.6 (r31E) chains 3 and 4 hold 1,045 registers and the other six
1,046. Release 1.5 puts the ``own_tag`` registers on chains too, and in r29 each of the
eight chains holds 1,046 registers. The bus stages form chains of their own, three registers from each west bus
pin to its east twin, 116 chains in all. In a row of four they join into 116 chains of 12
registers from the west end to the east end.

While ``scan_en`` is 1 you can rely on the following:

* No memory word is read or written, because the enable of every memory port in use is
  held at 0 (the 12 pins are listed in the specification, under Scan and test).
* No result slot is filled, and both buses pass west to east in three cycles.
* The registers that hold ``inst_tag`` keep the strap.

When ``scan_en`` falls, every register on the internal chains holds chain data, and each
capture or ``func`` edge runs the logic from it. An enable that the shift left at 1 can
read or write a memory word at the first such edge, so the memory contents are not kept
until the reset. Until the reset the instance can fill its own empty slots with chain
data, but never a slot of another owner. Treat the result beats in its own slots between
the end of a shift and the reset as undefined (specification, State after a shift).

Release 1.5 differs in two ways. It does not gate the memory enables, so a shift can read
and write any memory word. Its ``inst_tag`` register is on a chain, so in the first cycle
after a shift the instance can fill an empty slot of any owner. With release 1.5, treat
every result beat that passes the instance between the end of a shift and the reset as
undefined.

With every release, before you use an instance again after a shift, set ``scan_en`` and
``test_mode`` to 0 and apply the 16-cycle reset above, then write the configuration
again.

Memory test
~~~~~~~~~~~

The eight memories have no test access of their own. The wrappers tie DLY high and every
BIST input of the macros off, so no block pin reaches the macros' BIST ports. The scan
chains hold the registers that drive each memory's address, data and enables and the
read registers at its output pins, but they do not reach the array, and in shift every
macro enable is held at 0. No scan pattern for the memories is supplied. The arrays are
exercised by normal operation only.

In mode ``func`` the configuration space reaches three of the memories (``interface.rst``,
Configuration space):

=================  ========================  ========================  ===============
Memory             Written by                Read back through         Bits returned
=================  ========================  ========================  ===============
COEF               ``COEF_PAIR``, any data   ``COEF_A``, ``COEF_B``    [23:0], [55:32]
TAP0 to TAP3       the adaptation only       ``TAP``, identifier idle  [23:0]
SPEC               the band statistics only  ``SPEC_LO``, ``SPEC_HI``  [47:0]
HIST_SPK, HIST_FF  the identifier only       none                      none
=================  ========================  ========================  ===============

Every word of COEF, the tap memories and SPEC can be read, and the other bits of their
words are always written 0 and never read. The reset sweep writes 0 to every word of
every memory, and a release command writes 0 to every tap.

COEF is the only memory into which you can write a pattern of your choosing and read it
back. A COEF write sets ``load pending`` and holds the morph factor until a commit
(``interface.rst``, Where requests meet), so reset the instance after such a test. The
tap and SPEC words can be read back only after the block has written them, as 0 after
the sweep or as the results of sample and band traffic, which you can compare with the
reference model. The histories cannot be read at all, and they show only through the
residuals and taps that they produce.

If your test plan needs the arrays tested, you must test them by these functional means
at chip level, or accept them as untested. No test of the arrays is part of the block's
verification or sign-off. The testbench's ``config`` run writes and reads back every
coefficient in RTL simulation, which checks the logic round COEF against the macro's
simulation model, not a manufactured array.

Power
-----

The supply pins are the TopMetal1 stripes of the pin table, running north to south over
the whole height. Inside, they feed Metal5 straps over each macro row and the Metal1
follow-pins. Your grid must reach every stripe. Connect it from TopMetal2, which the
block leaves free, with TopVia2 where your straps cross the stripes. Note that in r08 the
stripes do not keep their pitch across a joint. The last VSS stripe of one instance is
90.72 um from the first of the next, and the VDD stripes are 166.32 um apart there.

On the workload run of r29 the block drew 104.2 mW at 1.20 V (about 87 mA) in sign-off's
instance table at the typical corner, so a row of four draws about 417 mW. Its static
drop, with every stripe held at the supply along its length, was 0.19% on VDD (2.31 mV)
and 0.17% on VSS (2.05 mV). The block and the chip share the 3% allowed on each rail,
because their drops add, which leaves your grid 2.81% on VDD and 2.83% on VSS up to the
stripes.

Release 1.6 draws the same 104.2 mW, with a static drop of 0.19% (2.31 mV, r31E).
Release 1.7 draws 105.3 mW on the same run (about 88 mA; a row of four about 421 mW),
with a static drop of 0.20% on VDD (2.41 mV) and 0.18% on VSS (2.12 mV, r37). The locked
limits allow at most 80 mW on that run, which release 2.0 is to reach by gating the
clocks of its register banks. Until a layout of release 2.0 has been measured, plan your
supply for release 1.7's figure.

Layers and abstract
-------------------

The block routes signals on Metal2 to Metal5 and uses Metal1 to Metal5 and TopMetal1. The
LEF abstract obstructs those six layers over the whole die, less a clearance of one pitch
round each pin, and has no shape on TopMetal2, so you can route over the macro on
TopMetal2. Each signal pin carries ``ANTENNAGATEAREA``, the gate area inside the block that
its net reaches, and ``ANTENNADIFFAREA``, the diffusion of the driver of an output or of the
antenna diodes on an input. The metal area of the block's own wires on a pin net is not
given.

The LEF of releases 1.5 and 1.6 marks ``clk`` ``USE SIGNAL``, like every other signal pin.
If you place either release, declare ``clk`` as the clock in your router and timer
set-up, because a tool that takes pin use from the LEF would treat it as data. The
Liberty models mark ``clk`` as a clock pin in every release. From release 1.7 the LEF
marks ``clk`` ``USE CLOCK``.

Hand-off files
--------------

``make views`` writes them into ``build/flow/views`` from the layout in the checkout. The
committed ``views/`` holds the LEF and Liberty files of release 1.7 (r37). Release 1.5's
are in ``views/`` at commit 5ae809c. At commit 3d771cc release 1.6's were in
``eco/views/``, built by ``make eco-views`` from the ECO's database.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``ancd.gds``               layout, the memories included
``ancd.lef``               abstract
``ancd.v``                 final netlist, with the scan chains stitched
``ancd_slow.lib``          Liberty model, 1.08 V, 125 C
``ancd_typ.lib``           Liberty model, 1.20 V, 25 C
``ancd_fast.lib``          Liberty model, 1.32 V, -40 C
``ancd_slow.spef``         parasitics at maximum RC (capacitance x1.12)
``ancd_typ.spef``          parasitics at nominal RC
``ancd_fast.spef``         parasitics at minimum RC (capacitance x0.88)
``ancd_func.sdc``          constraints of mode ``func``, as sign-off reads them
``ancd_shift.sdc``         constraints of mode ``shift``, as sign-off reads them
``ancd_pins.csv``          pin order
=========================  ==============================================================

The parasitics are extracted with the kit's rules, as sign-off extracts them. The SDC
files name a register inside the block as the reference of each port delay, so they fit
only this netlist.

What was run on the views
-------------------------

These checks were run on the views of release 1.5, from r29 (``make check-models``,
``make abut-models`` and their self-tests):

* ``scripts/check_models.tcl`` at each corner compared every port arc of the model with
  the same figure timed on the routed netlist with its extracted SPEF: setup and hold
  of each input, clock to output of each output at 15 fF, rise and fall, the clock tree
  arcs and the mean arrival. Every arc agreed within 3% or 30 ps. The worst differences
  were 0.0 ps on setup and hold and -1.3 ps (slow) and -1.0 ps (typical and fast) on
  clock to output (on r08, with a buffer on each output, -25.2 to -26.7 ps). The check
  failed, as it must, on a model written from parasitics scaled by 1.5 (250 pins at the
  slow corner on r29).
* ``scripts/abut_models.tcl`` timed two instances, the row of four and the single
  instance on the models at slow and fast. Every joint met setup and hold (table above).
  At the ends facing your logic, with your registers clocked at the mean arrival, setup
  at the east end had 0.992 ns at slow (``res_out[21]``, against -0.362 ns on r08), and
  hold at the west end 0.618 ns (slow) and 0.221 ns (fast). At the east end hold had
  0.201 ns (slow) and 0.059 ns (fast). The check failed, as it must, on a model without
  the arcs of ``res_in[5]``.
* On r08 only: ``ancd_func.sdc`` with the netlist and the slow SPEF gave sign-off's
  slack (setup -1.600 ns, hold -1.222 ns), and the LEF was read back by OpenROAD and the
  models by OpenSTA and Yosys.
* Sign-off's ``rebuilt`` check holds the committed ``views/ancd.lef`` and the three
  models equal to the ones that ``make views`` builds.

Not run: a chip-level placement, route, antenna check or sign-off run with these views,
DRC and LVS of a die that holds them, and any timing of mode ``shift`` on the models,
which have no view of it. A stricter copy of the kit's antenna deck, in which a
diffusion (a driver's or a diode's) protects a gate only at and above the layer through
which it joins it, was run on the block's GDS of r29: 3 gates exceed the ratio of 200, all
standard-cell inputs within 220 (200.5 to 200.7), none behind a memory pin (see the
README). The block puts an antenna diode at each address input of its TAP memories. A
chip-level antenna check sees the block's own pin nets only through the
``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` of the LEF.

On release 1.7 (r37, the views in ``views/``), ``make own-checks`` at commit 70e9cde ran
the same checks on the final layout after the third patch round: the setup and hold arcs
agreed exactly, and clock to output within 0.9 ps at every corner (the check failed, as
it must, on a model from parasitics scaled by 1.5: 246 pins at the slow corner). On the
models two instances met setup by 3.432 ns (slow) and hold by 0.363 ns (fast) across
the joint; at the ends facing your logic, setup had 1.114 ns at the west end and 0.770
ns at the east end (slow), and hold 0.259 ns at the west end and 0.047 ns at the east
end (fast). Flat timing of two routed instances (``make abut-timing``) met setup by
3.316 ns and hold by 0.161 ns across the joint. None of the chip-level checks listed
above as not run has been run with release 1.7's views. The stricter antenna deck on
its GDS is reported in the README.

On release 1.6 (r31E), ``make eco-signoff`` at commit 3d771cc ran the same two checks on
the ECO's layout and views, and both passed. The setup and hold arcs agreed exactly, and
clock to output within 1.3 ps at every corner. Two instances met setup by 3.269 ns (slow)
and hold by 0.339 ns (fast), as on r29. On the main branch these checks are ``make
check-models`` and ``make abut-models`` within ``make signoff``. The stricter antenna deck
on r31E's GDS finds one gate more than on r29, inside TAP1 at 216.0, which lies within
the 220 that may stand (``runs/r31_release.rst``). None of the chip-level checks listed
above as not run has been run with release 1.6's views either.
