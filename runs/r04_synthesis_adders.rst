Run r04: why wide adders come out as chains
===========================================

Run r03 showed 48-bit adds of 50 to 58 stages. The flow maps adders with a Kogge-Stone
carry tree before ABC, so the chains are made by ABC. Five trials on commit 726fd8f, each
in its own build folder, found the cause and the limits that the RTL must respect.

=================================================  ==============  ======================
Trial                                              WNS after       Note
                                                   placement (ns)
=================================================  ==============  ======================
ABC area script (r03)                              -1.984          TNS -65.1, 278 ends
ABC area script, then ``repair_timing`` in func    -1.401          TNS -55.0, 279 ends
ABC speed script (``ABC_AREA = 0``)                -2.834          TNS -926.1, 1,003 ends
ABC speed script, then ``repair_timing``           -2.508          TNS -824.5
ABC area script with ABC's delay target at 4.0     no change       the netlist was
and 5.2 ns                                                         identical
ORFS wrapped operators (Han-Carlson)               not placed      needs hierarchical
                                                                   synthesis; 182,440
                                                                   cells with all options
=================================================  ==============  ======================

A register-to-register test at the slow corner, synthesized the same way and timed
without wires, isolates the effect::

    48-bit add, area script    6.72 ns   68 stages
    48-bit add, speed script   3.84 ns   23 stages
    18 x 10 multiply, area     5.61 ns
    18 x 10 multiply, speed    5.60 ns

The area script's ``dch`` and ``map`` trade the carry tree for a chain, and it ignores the
delay target. The speed script keeps the tree but maps the rest of the design slower and
without buffering, which costs far more (r04 row 3). Repair cannot shorten a chain.

Decision: keep the area script, and write the RTL for it. A pipeline stage holds at most a
24-bit add, or the 24-bit half of a wider add with its carry from a register, and an
18 x 9 partial product stands alone in its stage. The wide adds of r03 are split into
halves over two cycles. Run r05 is the placement after that change.
