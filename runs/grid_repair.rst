Power grid repair
=================

Run signoff-1 failed the static drop (9.09% on each rail) and two rules of the deck (61 markers of
M6.W.2 and 11 of V7.M7.EN.1). Both came from the macro row. Its core M5 straps reached the upper
grid only through the M6 straps of the bands, and the via stacks from the data macros' M5 grid to
M8 had M6 and M7 landings as tall as the 1.6 um M8 strap, against the 0.64 um that M6 may be wide.
Run ir-1 showed that stacks from every core M5 strap to M8 take the drop away, but with the same
tall landings.

The repair in ``flow/pdn.tcl`` has three parts. Every M5 to M8 stack, in the core grid and over the
data macros, is limited to seven rows of cuts (``-max_rows 7``), so its M6 and M7 landings are
0.52 um tall. The M8 mesh goes from 1.6 um straps on an 8 um pitch to 1.8 um on 6 um, which puts
more stacks on each M5 strap and lowers the resistance from the bumps to the west zone, the part of
the die farthest from the ground bumps. Last, the BUFx12 at the end of the tag macros' clock branch
stood at the west end of a row segment beside the tag column, fed through 3 um of M1 and M2 rail,
and had the worst drop on the die. ``flow/clock_finish.tcl`` now centres the last buffer of each
macro branch on the nearest M5 strap.

The layout was rebuilt from synthesis on the committed RTL (run ir-2), and the sign-off command ran
its slack, power and ir checks in one run and its drc check in another::

  pass drop/VDD: 1.7039 % (at most 3), 11.9 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.202, 55.104)
  pass drop/VSS: 2.0343 % (at most 3), 14.2 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.202, 55.104)
  deck: ran 258 rules; drc_violations 0 (103 of 512 windows)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - ir-1 (trial)
     - ir-2
   * - drop on VDD
     - 9.09%
     - 3.24%
     - 1.70%
   * - drop on VSS
     - 9.09%
     - under 3%
     - 2.03%
   * - judged DRC markers
     - 72
     - not run
     - 0
   * - func setup, SS
     - +36.0 ps
     - +33.1 ps (flow report)
     - +36.1 ps
   * - hold, worst corner
     - +5.3 ps (FF)
     - +6.6 ps (flow report)
     - +4.4 ps (FF)
   * - power (workload, TT)
     - 112 mW
     - 112.2 mW
     - 111.5 mW

The worst place on both rails is now the supply pin of a tag macro, whose own grid climbs from M5
through M6 and M7 to the mesh. The deck ran on the 103 windows that the command draws by default,
not on all 512. The other checks of sign-off were not run on ir-2, and the layout is superseded by
the next RTL change, which takes the whole flow again.
