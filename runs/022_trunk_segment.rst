.. ===========================================================================
.. 022_trunk_segment.rst : routed clock trunk segment, delay a micron
.. ===========================================================================

==================================================
Run 022: delay a micron of a routed clock trunk
==================================================

The clock distribution budget of the microarchitecture (section 1.2)
needs the delay a micron of a trunk as routed, cells included. Run 021's
trunk segments, 0.50 to 0.69 ps a micron, were read with placement
parasitics on M5's resistance. Run 022 routes repeater chains in a scratch
block and reads them after extraction.

1 What ran
==========

``scripts/trunk_segment.tcl`` builds a block of 24 chains, each 400 um
long, along M6 (``DIR=h``) and, in a second block, along M7 (``DIR=v``):
``BUFx12f`` and ``BUFx16f`` SLVT repeaters 60, 100, 140 and 180 um apart,
each with three wire rules. The chains are clocks, so the global router
keeps them on M6 and M7, and the pins are reached from below as in the
flow. The flow's detailed router routes them, the platform's rules
extract them, and each chain is read at SS from its second repeater's
input to its last one's. Both blocks ran twice on 2026-12-22 at four
threads, the second time from the committed script, with the same
figures to the last digit. The detailed router ended with no violation in
either block.

2 Results
=========

Table 1 gives the chains with the default rule. Stage is one repeater and
the wire to the next, and slew is at the last repeater's input.

==========  =======  ==========  ===========  ========  ========  ========  ========
Layer       Cell     Spacing um  Rate ps/um   Stage ps  Cell ps   Wire ps   Slew ps
==========  =======  ==========  ===========  ========  ========  ========  ========
M6          BUFx12f  60          0.339        20.4      16.9      3.4       16.6
M6          BUFx12f  100         0.265        26.5      19.4      7.1       27.4
M6          BUFx12f  140         0.243        34.1      22.1      12.0      41.9
M6          BUFx12f  180         0.236        42.5      24.4      18.1      60.8
M6          BUFx16f  100         0.285        28.5      21.4      7.1       26.4
M6          BUFx16f  140         0.258        36.1      24.3      11.8      40.6
M7          BUFx12f  60          0.334        20.0      16.6      3.4       16.2
M7          BUFx12f  100         0.259        25.9      19.0      7.0       26.8
M7          BUFx12f  140         0.236        33.0      21.5      11.5      40.3
M7          BUFx12f  180         0.227        40.9      23.6      17.3      58.2
M7          BUFx16f  100         0.280        28.0      21.0      7.0       25.8
M7          BUFx16f  140         0.251        35.2      23.8      11.4      39.3
==========  =======  ==========  ===========  ========  ========  ========  ========

The cells take two thirds of each stage, so the rate falls with spacing
until the slew nears the 60 ps limit at 180 um. ``BUFx12f`` is faster than
``BUFx16f`` a micron, since its input loads the stage before less.

The rules were the default (0.032 um wide), double width and spacing
(0.064 um) and 0.16 um wide with double spacing. On M6 every chain read
the same rate under all three rules, within 0.001 ps a micron, and the
extracted resistance of a 60 um stage was 698 ohm for each width. On M7
the double-width chains read up to 0.03 ps a micron slower at 60, 100 and
180 um, where their routes took detours. The extraction therefore gives a
wider wire no lower resistance, and the kit forbids the double width in
any case. Its width table on M6 and M7 lists 0.032, 0.16, 0.288 um and
wider, and its rule deck (M6.W.3, M7.W.3) forbids even multiples of
0.032 um.

3 Outcome
=========

The routed trunk rate is 0.24 to 0.26 ps a micron at 140 um spacing,
against run 021's 0.50 to 0.69 with placement parasitics. With it the
budget for the farthest register is 258 to 280 ps, so 300 ps stays the
clock plan's target (the microarchitecture, section 1.2). The trunk's
rule doubles the spacing and keeps the default width.

4 Not checked
=============

- The chains are straight and alone in their block, so neighbouring wires,
  bends and SRAM detours are not in the rate.
- The kit's rule deck was not run on the segment; the width rules are
  read from the technology and the deck's text.
