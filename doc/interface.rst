===========================
Ganzhou-CSU interface
===========================

1 Overview
==========

Ganzhou-CSU receives clip-space vertices and index triangles from primitive
assembly on its west edge and sends one 768-bit setup packet for every
visible triangle to the rasterizer on its east edge. Configuration and
memory test run through an APB4 port on the south edge. The core runs on
``clk`` and the APB port on ``pclk``. The two clocks are asynchronous.

2 Ports
=======

2.1 Port list
-------------

All ports are listed below. Directions are seen from the block. Every data
port is registered at the block edge, and no combinational path runs from
an input port to an output port.

============== ===== ===== ======== ============================================
Port           Dir   Width Clock    Function
============== ===== ===== ======== ============================================
clk            in    1     -        core clock, 1.2 GHz
rst_n          in    1     async    core reset, active low
pclk           in    1     -        APB clock, 200 MHz
presetn        in    1     async    APB reset, active low
vtx_valid      in    1     clk      vertex write valid
vtx_ready      out   1     clk      vertex write ready
vtx_data       in    144   clk      vertex write (see 2.2)
tri_valid      in    1     clk      triangle valid
tri_ready      out   1     clk      triangle ready
tri_data       in    64    clk      triangle (see 2.3)
ras_valid      out   1     clk      packet valid
ras_ready      in    1     clk      packet ready
ras_data       out   768   clk      setup packet (see the arithmetic section)
apb_psel       in    1     pclk     APB select
apb_penable    in    1     pclk     APB enable
apb_pwrite     in    1     pclk     APB write
apb_paddr      in    12    pclk     APB byte address
apb_pwdata     in    32    pclk     APB write data
apb_pstrb      in    4     pclk     APB byte strobes
apb_pprot      in    3     pclk     APB protection, ignored
apb_prdata     out   32    pclk     APB read data
apb_pready     out   1     pclk     APB ready
apb_pslverr    out   1     pclk     APB error
scan_en        in    1     -        scan shift enable
scan_mode      in    1     -        test mode, holds every clock gate open
scan_in        in    16    -        scan chain inputs
scan_out       out   16    -        scan chain outputs
============== ===== ===== ======== ============================================

A transfer on a valid/ready port happens at a rising edge of ``clk`` where
both are high. Valid never depends on ready, and the data is held until
the transfer.

2.2 Vertex write
----------------

A vertex write stores one clip-space position in the position cache. Its
fields are given below.

========= ===== ===========================================
Bits      Width Field
========= ===== ===========================================
31:0      32    x, FP32
63:32     32    y, FP32
95:64     32    z, FP32
127:96    32    w, FP32
137:128   10    cache slot
143:138   6     reserved, ignored
========= ===== ===========================================

2.3 Triangle
------------

A triangle names three cache slots and carries a tag to its packets. Its
fields are given below.

========= ===== ===========================================
Bits      Width Field
========= ===== ===========================================
9:0       10    slot of vertex 0
19:10     10    slot of vertex 1
29:20     10    slot of vertex 2
63:30     34    tag, copied into every packet of the triangle
========= ===== ===========================================

2.4 Packets
-----------

Packets leave in API order, which is the order in which their triangles
were accepted. The packets of a clipped triangle leave together, in fan
order. A triangle that is discarded, rejected, clipped away or culled
sends no packet. The packet format is given in the arithmetic section.

3 Shared resources
==================

The outcome is fixed wherever two requests can meet on one address or
resource. The cases are listed below.

========================================== ======================================================================
Case                                       Outcome
========================================== ======================================================================
Vertex write and triangle fetch in one     Each bank serves its requests in acceptance order. A vertex accepted
bank in one cycle                          at an earlier edge than a triangle is visible to it. A vertex accepted
                                           at the same edge as the triangle, or later, is not.
Slot rewrite after acceptance              A slot may be rewritten from the edge on which the last triangle
                                           that reads it is accepted. That triangle sees the old value.
Triangle reading a slot never written      The triangle reads whatever the cache holds (after reset or BIST this
                                           is undefined).
Commit against traffic                     No transfer is accepted after the 4th clk edge that follows the pclk
                                           edge completing the CONTROL write, until the ports reopen.
                                           Every triangle accepted before they close is finished with the old
                                           configuration and its packets are sent. The new configuration applies
                                           to every triangle accepted after the commit. Vertex writes wait too,
                                           because a steady vertex stream would otherwise hold the commit off.
BIST against traffic                       No transfer is accepted after the 4th clk edge that follows the pclk
                                           edge completing the CONTROL write, until the ports reopen. Every
                                           accepted triangle is finished and its packets are sent, then the
                                           march test runs. The position cache holds no valid vertex afterwards.
Commit or BIST start while either is busy  Refused with PSLVERR, no effect.
Shadow write while a commit is busy        Refused with PSLVERR, no effect. Shadow writes during a BIST are taken.
Core reset alone (rst_n)                   See 5.2. Every triangle and packet in flight in the core is lost.
APB reset alone (presetn)                  See 5.3. Traffic goes on. A commit stands only if the core copied the
                                           shadows before it saw the request withdrawn.
Both resets                                Both of the above. After both end the block is as after power-up,
                                           except the shadow registers, which keep their contents, and a
                                           commit that the core had seen before its reset, which may still be
                                           carried out (5.2).
========================================== ======================================================================

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide at the byte addresses below. An access to
any other address gets PSLVERR and reads as zero. PREADY is high, with no
wait states, except while the APB domain is in reset. PPROT is ignored.
Bits that no table lists read as zero, and writes ignore them. The Reset
column gives the value after presetn.

======= =========== ==== ============ ===========================================================
Address Name        Type Reset        Function
======= =========== ==== ============ ===========================================================
0x000   ID          RO   0x4353_5501  block identifier
0x004   STATUS      RO   see 4.2      commit, BIST and core idle state
0x008   CONTROL     WO   -            bit 0 COMMIT, bit 1 BIST_START; reads as zero
0x00C   BIST_FAIL   RO   0            per-macro fail flags (see 4.3)
0x010   GB_X        RW   not reset    guard-band factor gx, FP32 (active default 16384.0)
0x014   GB_Y        RW   not reset    guard-band factor gy, FP32 (active default 16384.0)
0x018   VP_SCALE_X  RW   not reset    viewport scale in x, pixels, FP32 (active default 1.0)
0x01C   VP_SCALE_Y  RW   not reset    viewport scale in y, pixels, FP32 (active default 1.0)
0x020   VP_OFFSET_X RW   not reset    viewport offset in x, pixels, FP32 (active default 0.0)
0x024   VP_OFFSET_Y RW   not reset    viewport offset in y, pixels, FP32 (active default 0.0)
0x028   CULL        RW   not reset    bit 0 cull back faces, bit 1 cull front faces
                                      (active default 0)
0x02C   W_FLOOR     RW   not reset    w floor, FP32 (active default 2^-20 = 0x3580_0000)
======= =========== ==== ============ ===========================================================

Registers GB_X to W_FLOOR are shadows. Writes honour PSTRB, and reads
return the shadow. The core uses active copies, which rst_n sets to the
defaults in the table and a commit loads from the shadows. presetn leaves
the shadows unchanged. GB_X, GB_Y and W_FLOOR must be positive normal
values.

4.2 STATUS
----------

STATUS holds the fields below.

===== =========== ===========================================================
Bit   Name        Function
===== =========== ===========================================================
0     COMMIT_BUSY a commit is in progress, or the handshake is not yet idle
1     BIST_BUSY   a BIST is in progress, or the handshake is not yet idle
2     BIST_DONE   BIST_FAIL holds the result of a finished BIST
3     BIST_PASS   BIST_DONE and no fail flag set
4     CORE_IDLE   the core holds no work and its ports are open (see 4.5);
                  release 1.1 on, release 1.0 reads 0
===== =========== ===========================================================

After presetn both busy bits read as one until the acknowledge from the
core has been seen low, which takes a few ``pclk`` cycles.

4.3 BIST_FAIL
-------------

Each bit flags one macro. The bits are cleared when a BIST starts.

======= ====================================================
Bits    Macro
======= ====================================================
7:0     position cache, bank b low half at 2b, high at 2b+1
13:8    clip store macros 0 to 5
15:14   descriptor banks 0 and 1
18:16   packet bank 0, parts 0 to 2 (part 0 holds bits 255:0)
21:19   packet bank 1, parts 0 to 2
======= ====================================================

4.4 Errors
----------

PSLVERR is given for the accesses below. The access then has no effect.

=============================================================== =========
Access                                                          Response
=============================================================== =========
any access outside the map                                      PSLVERR
write to ID, STATUS or BIST_FAIL                                PSLVERR
CONTROL with both bits set                                      PSLVERR
CONTROL with either bit set while a commit or a BIST is busy    PSLVERR
shadow write while a commit is busy                             PSLVERR
read of CONTROL                                                 zero, no error
CONTROL written with zero                                       no effect, no error
=============================================================== =========

4.5 CORE_IDLE
-------------

CORE_IDLE tells a power manager when ``clk`` can be stopped without a
commit. The core keeps an idle flag, a register on ``clk``. The flag is
set on an edge when, in the cycle before, the core's ports were open
(the reset synchronizer's port gate high), the commit and BIST state
machine was idle or was leaving its acknowledge state, and every unit had
reported empty for 32 cycles in a row. A core reset and the copy or test
of a commit or BIST count as such a run. The units are those whose busy
flags load the unit clock-gate enables: the port input registers and
intake, classifier, clip engine, reorder, setup pipes and output queue,
including the output register of the rasterizer port. The flag is cleared
on the second edge after any unit reports busy, so a transfer accepted on
``vtx`` or ``tri`` at edge t clears it from edge t+2 on. After the core
empties on edge u, the flag is set again on edge u+33. A commit or BIST
drains the core with its ports closed and counts its copy or test as the
32 idle cycles, so at the end of a handshake the flag is set on the edge
on which the acknowledge falls, even when the core emptied fewer than 33
edges before. The handshake rule of the table below then governs.

The flag crosses to ``pclk`` through a two-flop synchronizer, and
CORE_IDLE reads the synchronized flag while COMMIT_BUSY and BIST_BUSY
both read 0. It reads 0 in every read that returns either busy bit at 1.
A read's setup phase begins at the rising edge of ``pclk`` that starts
the cycle with PSEL high and PENABLE low. Read data is taken in the setup
phase, so a read returns the flag as it stood at the ``pclk`` edge one or
two edges before its setup phase began.
A read whose setup phase begins 2 ``pclk`` cycles or more after a change of
the flag returns the new value.

The bounds below follow from these rules and carry one ``pclk`` cycle of
margin. At the nominal clocks (``clk`` 0.8333 ns, ``pclk`` 5 ns) the
bounds are 16.7 ns and 43.3 ns.

==================================================== ====================================================
Event                                                Reads whose setup phase begins
==================================================== ====================================================
transfer accepted on ``vtx`` or ``tri`` at edge t    from t + 2 ``clk`` + 3 ``pclk`` read 0, until at
                                                     least t + 34 ``clk`` and for as long as the core
                                                     holds work, unless ``rst_n`` falls
last packet of the last accepted triangle taken on   from t + 34 ``clk`` + 3 ``pclk`` read 1
``ras`` at edge t, nothing accepted since
``rst_n`` falls                                      the flag is 0 from the 4th ``clk`` edge (ports close
                                                     on the 3rd), or earlier if the core held work
``rst_n`` rises                                      the flag is 0 until the 6th ``clk`` edge (ports open
                                                     on the 5th) and set on it unless a commit or BIST is
                                                     pending
commit or BIST                                       read 0 while COMMIT_BUSY or BIST_BUSY reads 1. The
                                                     first read that returns both at 0 returns 1, unless a
                                                     transfer was accepted or the ``rst_n`` pin fell after
                                                     the ports reopened at the end of the copy or test
``presetn``                                          the flag and its synchronizer are not reset. Both busy
                                                     bits read 1 until the handshakes are idle, so
                                                     CORE_IDLE reads 0 until then and then shows the flag
==================================================== ====================================================

The second row needs the last accepted triangle to send a packet. A
stream that ends in triangles that send none (culled, rejected or clipped
away) shows the same flag once those have left the core, which the ports
do not show. A vertex write alone leaves the core one edge after it is
accepted, so the flag is 0 from t+2 to t+34 and every read whose setup
phase begins in the first row's window returns 0. That window is 11.7 ns
at the nominal clocks, longer than the 10 ns between the setup phases of
back-to-back reads, so a master that polls STATUS back to back sees each
vertex write. A master that leaves an idle cycle between reads can miss
one. The flag can be set on the edge
on which a transfer is accepted, after a reset or a commit, and then
falls two edges later. Such a 1 is within the first row's lag.

A power manager stops offering input on ``vtx`` and ``tri``, waits until
the last transfer is 2 ``clk`` + 3 ``pclk`` cycles old and the rasterizer
has taken every packet, and then polls STATUS. It may stop ``clk`` on the
first read of CORE_IDLE at 1 whose setup phase began that late. An older
1 can predate the last transfer.

While ``scan_en`` or ``scan_mode`` is high, CORE_IDLE has no meaning. Both
resets are applied after scan, as for every other register, and the flag
then reads as after power-up.

5 Resets
========

5.1 Synchronizers
-----------------

Both reset pins are asynchronous and enter through a three-flop
synchronizer of their own clock. The port gates come from a register of
that synchronizer, so a port closes and reopens on a clock edge. The
timing in edges of the domain's clock after the pin changes is given
below.

============================================================================= ============= =============
Event                                                                         After falling After rising
============================================================================= ============= =============
ports close (ready and valid low)                                             3rd edge      -
internal reset asserted                                                       4th edge      -
internal reset released                                                       -             4th edge
ports open (vtx_ready and tri_ready high unless a commit or BIST is pending)  -             5th edge
============================================================================= ============= =============

The first edge that samples the new level of the pin counts as the 1st.
The internal reset lasts exactly as many cycles as the pin was low.

The minimum reset length is 4 cycles of the domain's clock for each pin.
This covers the synchronizer, one cycle of the clock-gate enables forced
open, and one cycle of reset at every gated register. A commit or BIST
handshake across the domains recovers from either reset at any point, so
it adds nothing to the minimum length of a reset in operation.

At power-up the APB request flags hold unknown values until the APB
domain's reset has acted. When both pins are low together from power-up,
rst_n must therefore stay low for at least 5 APB cycles and then 3 core
cycles after presetn falls (5 APB cycles for the APB reset to clear the
request flags, then the core's request synchronizer), which is 40 core
cycles at the nominal clocks. A shorter rst_n can let the core take a
commit or BIST request of unknown value, which copies shadow registers
that hold power-up values.

5.2 Core reset alone
--------------------

The core's ports close, every triangle and packet in flight is lost and
the active configuration returns to its defaults. The position cache
keeps its contents and every vertex write accepted before the 1st edge
that samples rst_n low. A write accepted from that edge until the ports
close may be lost. rst_n alone leaves BIST_DONE, BIST_PASS and BIST_FAIL
unchanged. A commit or BIST request that is still pending from the APB
side is carried out after the reset ends, and the ports stay closed until
it has been, rather than opening on the 5th edge.

5.3 APB reset alone
-------------------

PREADY is low while the APB domain is in reset. The request flags return
to idle and the busy flags read busy until the handshake is idle. A commit
stands only if the core copied the shadows before it saw the request
withdrawn. Otherwise it is dropped and the ports reopen, so a commit is
taken whole or not at all, and software commits again after presetn. A BIST request
is dropped, and BIST_DONE, BIST_PASS and BIST_FAIL read zero after the
reset, also after a finished test. Traffic is not affected.
