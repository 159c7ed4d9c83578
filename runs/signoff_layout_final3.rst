============================================================
Sign-off layout, logic, decks and gate groups (route-final3)
============================================================

The groups of the sign-off command that had not yet run were run one by one
on the routed layout of commit d1060de (route-final3), with four jobs each:
layout, logic, decks and the gate-level simulations. Four checks failed,
and each led to a change that followed.

=========== ======= ===================================================================
Check       Verdict Cause and fix
=========== ======= ===================================================================
ir          open    VSS 3.12% (limit 2.4), VDD 2.37%, both at the clip-store macros near
                    (120, 29) um. The M8 and M9 mesh had one pair of straps every 12.5 um.
                    Both layers carry no signals, so they are now filled with 2 um
                    straps, a pair every 6.25 um, and each bump feeds every strap of its
                    net under its 16 um footprint.
rtl         error   The check's reader took the clip engine's output buffer, whose
                    entries each have a gated clock, for one memory with incompatible
                    write clocks, and stopped. The entries are now one register each in
                    the generate block (commit cc6b963); the logic is unchanged.
structure   fail    Nine unread inputs: apb_pprot[2:0] and vtx_data[143:138]. The
                    interface specification ignores both, and they are now allowed with
                    that reason.
drc         fail    M7.W.2 (maximum M7 width 0.64 um) on every M7 strap of the grid,
                    which were 1.088 um wide: 108 markers in the 131 windows that the
                    deck drew. M7 now takes 0.544 um straps twice as often, which keeps
                    the same metal on each rail.
=========== ======= ===================================================================

Everything else passed: placement, macros, grid, routing (0 violations, 0
opens, 0 shorts), power (228.6 mW at TT on the full-load workload, 159.9 mW
of it in the SRAMs), size, equiv, crossings, lvs (every pin and port on its
net; the kit has no LVS deck, so no device was extracted) and gatesim (every
bench run on the synthesized and the final netlist, from three random
starts and from all ones, including the memory BIST runs with and without a
stuck SRAM bit). The antenna check had nothing to judge, because the kit has
no antenna rules.

.. code-block:: text

   fail drop/VSS 3.1151 % (at most 2.4), 21.8 mV at g_clipstore[3].u_ram.u_macro (120.51, 28.752)
   pass drop/VDD 2.3689 % (at most 2.4), 16.6 mV at g_clipstore[0].u_ram.u_macro (94.15, 29.136)
   fail rule/M7.W.2 108 of 'Max. horizontal width of M7 : 640nm' at (247.16, 100.19) in csu, ...
   fail unread_input 9 unread inputs not listed under [[allow]] what = "unread_input": apb_pprot[0], ...
   error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   pass final/test=bist,sram_fault=g_clipstore_2_: passes from seed1, seed2, seed3, ones

The deck also gave 328,524 markers in 14 rules that stock blocks break too,
which the command does not judge.
