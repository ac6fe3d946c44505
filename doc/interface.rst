Color corrector interface
=========================

The color corrector takes two R'G'B' pixels per ``clk`` cycle on a 72-bit stream, corrects them and puts them out on a second
stream exactly ``LATENCY`` = 39 cycles later. All control, the segment tables and the 3D lattice are written over a 32-bit
register ring clocked by ``ring_clk``. This document gives everything that can be seen at the ports, fully enough to verify
the block from it. The arithmetic of each unit is in the plan (doc/plan.rst, section "Arithmetic"). It describes
revision 3 of the block (release 1.4), and section "Revisions" gives where revisions 1 and 2 (releases 1.0 to 1.3)
differ.

Ports
-----

============================ ===== ========== ============================================================
Port                         Dir   Clock      Description
============================ ===== ========== ============================================================
``clk``                      in    \-         core clock, 1.0625 GHz
``rst_n``                    in    async      core reset, active low
``vid_in_tvalid``            in    clk        input beat valid
``vid_in_tuser``             in    clk        start of frame, on the first beat of a frame
``vid_in_tlast``             in    clk        end of line, on the last beat of a line
``vid_in_tdata[71:0]``       in    clk        two pixels
``vid_out_tvalid``           out   clk        output beat valid
``vid_out_tuser``            out   clk        start of frame
``vid_out_tlast``            out   clk        end of line
``vid_out_tdata[71:0]``      out   clk        two corrected pixels
``ring_clk``                 in    \-         register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``               in    async      ring reset, active low
``ring_in_valid``            in    ring_clk   ring word valid
``ring_in_sop``              in    ring_clk   first word of a packet
``ring_in_data[31:0]``       in    ring_clk   ring word
``ring_out_valid``           out   ring_clk   forwarded word valid
``ring_out_sop``             out   ring_clk   forwarded first word of a packet
``ring_out_data[31:0]``      out   ring_clk   forwarded word
``scan_en``                  in    \-         scan shift enable, 0 in functional mode
``scan_in[15:0]``            in    \-         scan chain inputs
``scan_out[15:0]``           out   \-         scan chain outputs
============================ ===== ========== ============================================================

There is no ``tready``: the corrector accepts a beat in every cycle. ``scan_en`` must be 0 in functional operation. The scan
chains are stitched in the layout; in the RTL ``scan_out`` is tied low.

Video stream
------------

A beat carries two horizontally adjacent pixels. Pixel 0 (first in raster order) is ``tdata[35:0]`` and pixel 1 is
``tdata[71:36]``. Within a pixel, R' is in bits [35:24], G' in [23:12] and B' in [11:0], each an unsigned 12-bit code.
Lane 0 processes pixel 0 and lane 1 pixel 1, with the same parameters.

A beat is taken at every rising edge of ``clk`` at which ``vid_in_tvalid`` is high. The result of a beat taken at edge *n*
is presented so that it is sampled at edge *n* + 39, with ``vid_out_tuser`` and ``vid_out_tlast`` equal to the input beat's
``tuser`` and ``tlast``. The latency is the same for every configuration, including every unit bypassed and the lattice
enabled or not. Gaps in the input (``vid_in_tvalid`` low) appear unchanged at the output.

While ``vid_out_tvalid`` is low, ``vid_out_tuser`` and ``vid_out_tlast`` are low and ``vid_out_tdata`` keeps the last
output beat (undefined before the first beat after power-up). Input sidebands and data are ignored while
``vid_in_tvalid`` is low.

Frames need no particular size. A start of frame is only a marker for parameter commits: the block keeps no line or pixel
count, and ``tlast`` is passed through without being interpreted.

Register ring
-------------

The ring is a 32-bit word stream with a valid and a start-of-packet bit. Every corrector of the switcher forwards each
word from ``ring_in_*`` to ``ring_out_*`` through one register, so the 16 correctors form one chain. The ring has no flow
control. A packet's words may be separated by idle cycles.

Packet format
~~~~~~~~~~~~~

A packet is a header word (``sop`` high), ``LEN`` payload words and one status word, each with ``sop`` low.

======== ======== ==============================================================
Bits     Field    Meaning
======== ======== ==============================================================
31       RSP      0 in a request, 1 in a response
30:28    OP       operation, see below
27:24    HOP      correctors still to pass before the target
23:16    LEN      payload words, 0 to 255
15:0     ADDR     register address, or lattice address for OP 2 and 3
======== ======== ==============================================================

=== ==================== ===== ================================================================
OP  Operation            LEN   Payload
=== ==================== ===== ================================================================
0   register write       any   word *k* is written to register ADDR + *k*
1   register read        any   word *k* is replaced by register ADDR + *k*
2   lattice write        4     117-bit lattice word, see "Lattice access"
3   lattice read start   0     none
4   commit at frame      0     none
5   commit at once       0     none
6-7 reserved             any   none; the packet is answered with a packet fault
=== ==================== ===== ================================================================

Addressing by hop count
~~~~~~~~~~~~~~~~~~~~~~~

A corrector forwards a request header with HOP not zero with HOP decreased by one and every other bit unchanged. A request
header with HOP zero is taken: the corrector acts on the packet and replaces it by its response in the same cycles. A
response header (RSP = 1) and every word that is not part of a packet being taken are forwarded unchanged. The response
of a taken packet is:

- header: RSP set to 1, HOP 0, every other field unchanged;
- payload: for a register read, each word replaced by the register's value; otherwise unchanged;
- status word: replaced by the status mask below, bits [31:4] zero.

A corrector therefore never takes a response, however many correctors follow the target.

========= ================= ===============================================================================
Bit       Name              Set when
========= ================= ===============================================================================
0         address fault     a payload word addressed no register, or addressed a read-only one in a write
1         write refused     a write to a shadow register found them frozen (see "Commit")
2         refused           a lattice access or a commit was refused (see the refusal rules)
3         packet fault      reserved OP, or LEN not as the table requires; the operation was not started
========= ================= ===============================================================================

A taken packet ends with its status word. A header (``sop`` high) that arrives before the status word of a packet being
taken cuts that packet short: the register writes of the words already received stand, a lattice access or commit is not
started, ERRORS.bad_packet is set, and the new header is handled as usual. Lattice accesses and commits are acted on when
the status word passes, so only a complete packet starts one.

Timing of the ring
~~~~~~~~~~~~~~~~~~

Each word appears at ``ring_out_*`` one ``ring_clk`` cycle after it was taken at ``ring_in_*``. While ``ring_out_valid``
is low, ``ring_out_sop`` is low and ``ring_out_data`` is zero. Register writes take effect at the edge that takes the
payload word. A register read returns the value held before that edge.

Register map
------------

Addresses are word addresses. A write takes the field's low bits from the payload word and ignores the rest. A read
returns the field sign-extended (signed fields) or zero-extended to 32 bits. Reading an address that holds no register
returns 0 and sets the address fault. The address of payload word *k* is ADDR + *k* modulo 2^16. SEG_START reads with
``shift`` in bits [17:16], ``start`` in [15:0] and bits [31:18] zero. The writable registers from CONTROL to CLIP_HI
and the segment tables are shadow registers in the ``ring_clk`` domain; the values that process video are their active
copies in the ``clk`` domain, loaded by a commit. ERRORS is a ring register of its own and has no active copy.

===================== ================= ====== ======== ===========================================================================
Address               Name              Width  Reset    Description
===================== ================= ====== ======== ===========================================================================
0x0000                ID                32     RO       0x4343_0003 (revision 3, see "Revisions")
0x0001                STATUS            6      RO       status bits, below
0x0002                ERRORS            7      0        sticky error flags, write 1 to clear
0x0003                CONFIG            16     RO       [7:0] SEGMENTS, [15:8] LATENCY (39)
0x0010                CONTROL           8      0xBF     unit bypasses and lattice enable, below
0x0020 - 0x0022       NORM_BLACK        u12    0        black level, R, G, B
0x0024 - 0x0026       NORM_GAIN         u13    4096     range gain, R, G, B
0x0030 - 0x0032       LIFT              s16    0        primary lift, R, G, B
0x0034 - 0x0036       GAIN              u14    4096     primary gain, R, G, B
0x0040 - 0x0048       MATRIX            s14    identity balance matrix, row-major (0x0040 is R out from R in); 4096 on the diagonal
0x0050                LUMA_LO           s16    0        luma window lower edge
0x0051                LUMA_HI           s16    0        luma window upper edge
0x0052                LUMA_SOFT         u12    0        luma window softness
0x0053                SAT_LO            u15    0        saturation window lower edge
0x0054                SAT_HI            u15    0        saturation window upper edge
0x0055                SAT_SOFT          u12    0        saturation window softness
0x0056                HUE_COS           s13    0        hue axis cosine, 1.0 = 4096
0x0057                HUE_SIN           s13    0        hue axis sine
0x0058                HUE_WIDTH         u13    0        tangent of the hue half-width, 1.0 = 4096
0x0059                HUE_SOFT          u12    0        hue window softness
0x005A                WINDOW_ENABLE     3      0        [0] luma, [1] saturation, [2] hue window used
0x0060 - 0x0062       SEC_LIFT          s16    0        secondary lift, R, G, B
0x0064 - 0x0066       SEC_GAIN          u14    4096     secondary gain, R, G, B
0x0070                CLIP_LO           u12    16       lowest output code
0x0071                CLIP_HI           u12    4079     highest output code
0x0080 - 0x0083       LATTICE_READ_DATA 32     RO       last lattice read, bits [31:0] to [116:96]
0x1000 + 0x80 c + 4 s SEG_START         s16+u2 none     curve c, segment s: [15:0] start, [17:16] shift
0x1001 + 0x80 c + 4 s SEG_BASE          s16    none     base value
0x1002 + 0x80 c + 4 s SEG_SLOPE         s16    none     slope
0x1003 + 0x80 c + 4 s SEG_CURVE         s16    none     curvature
===================== ================= ====== ======== ===========================================================================

Curve *c* is 0 to 2 for the linearizer's R, G and B and 3 to 5 for the gamma curve's R, G and B. Segment *s* runs from 0 to
``SEGMENTS`` - 1; addresses of higher segments hold no register. The segment tables have no reset value: they are
undefined after power-up until written, and a ring reset leaves them unchanged. A unit must stay bypassed until its table
has been written and committed.

CONTROL bits: [0] norm_bypass, [1] linearizer_bypass, [2] lift_gain_bypass, [3] matrix_bypass, [4] gamma_bypass,
[5] key_bypass, [6] lattice_enable, [7] clip_range_bypass. The reset value 0xBF bypasses every unit and disables the
lattice.

STATUS bits, each synchronized into ``ring_clk`` where it comes from the core:

=== ================== ======================================================================================
Bit Name               Meaning
=== ================== ======================================================================================
0   commit_pending     a commit has been accepted and its handshake has not yet returned to idle
1   core_ready         the core is out of reset and the ring has seen its last reset (see "Resets")
2   lattice_enabled    the active lattice enable is set
3   lattice_read_valid LATTICE_READ_DATA holds the result of the last lattice read
4   lattice_busy       a lattice access has been started and its handshake has not yet returned to idle; a read's
                       lattice_read_valid can be set a few cycles before lattice_busy clears
5   defaults_pending   a ring reset landed during a commit; the shadow registers take their defaults when it ends
=== ================== ======================================================================================

ERRORS bits, each set by the event and cleared by writing 1 (an event in the same cycle as the clear wins) and in every
cycle of a ring reset, where the reset wins, so a flag raised while the ring is in reset (lattice_dropped among them) is
lost. A commit that a ring reset cancels and that ends while the reset is still held sets commit_aborted in the first
cycle after the reset, also when a core reset of at most 20 ns follows within the ring reset. A core reset of 60 ns or
more within the ring reset clears that report, as a power-up does, because the two cannot be told apart; one in between
may do either:

=== ====================== =================================================================================
Bit Name                   Event
=== ====================== =================================================================================
0   write_refused          a write to a shadow register found them frozen
1   lattice_refused        a lattice access was refused
2   lattice_dropped        the core dropped a lattice access because the lattice was enabled in its cycle
3   commit_aborted         a commit ended without loading, cancelled by a ring reset or cut by a core reset
4   bad_address            an address fault
5   bad_packet             a packet fault or a packet cut short
6   commit_refused         a commit was refused
=== ====================== =================================================================================

Writing a read-only register has no effect and is an address fault. While the shadow registers are frozen (see
"Commit" and "Resets"), every write to a shadow register is refused. A write to ERRORS is taken while they are frozen
as at any other time: it clears the bits written as 1, is not answered "write refused" and does not set
write_refused, and an event in the cycle of the clear still wins. A word that addresses no writable register is an
address fault only, frozen or not.

Commit
------

The shadow registers are double buffered. A commit copies all of them, the segment tables included, into the active
registers. A commit at frame loads when the next start-of-frame beat passes through the pipeline: every parameter loads at
the pipeline stage that uses it as that beat reaches the stage. Every beat of that frame and of later frames is therefore
processed entirely with the new values, and every earlier beat entirely with the old ones, even when frames follow with no
idle cycle. A commit at once loads every stage in one ``clk`` cycle, the fourth or fifth after the ``ring_clk`` edge
that took its status word. Beats inside the pipeline at that moment may be processed with a mix of old and new values.

A commit is acted on when its status word passes. From then until its handshake returns to idle, STATUS.commit_pending is
set and the shadow registers are frozen: writes to them, CONTROL included, are refused, answered with "write
refused", and set ERRORS.write_refused. Writes to ERRORS are taken (see "Register map"). The request reaches the core
within 4 ``clk`` cycles. A start-of-frame beat taken at ``vid_in`` at
least 10 ``clk`` cycles after the ``ring_clk`` edge that took the status word is the one that loads a commit at frame;
an earlier one may or may not. The core acknowledges once the start-of-frame beat has left the last stage, at the
``clk`` edge that takes it from ``vid_out``, and commit_pending clears within 6 ``ring_clk`` cycles of that. A core
reset whose domain is in reset at that edge, or at an earlier edge while the commit is pending, comes before the
acknowledge and aborts the commit; one whose domain is in reset only from the next edge on comes after it, and the
commit completes (see "Resets").

=========================== =============================== ==========================================================
Commit packet               State                           Outcome
=========================== =============================== ==========================================================
at frame or at once         idle, core ready, no lattice    accepted
                            access, no defaults pending
at once                     at-frame commit pending         accepted: if the start-of-frame beat has not yet begun
                                                            loading, every stage loads at once; if it has, the
                                                            commit completes at frame
at once                     at-once commit pending          accepted; no further effect unless a core reset aborts
                                                            the pending commit (see "Resets")
at frame                    commit pending                  refused
at frame or at once         core in reset (core_ready 0),   refused
                            lattice access in flight, or
                            defaults pending
=========================== =============================== ==========================================================

A start-of-frame beat taken in the same cycle in which a promotion reaches the core has begun loading, so that commit
completes at frame. A refused commit is answered with "refused" and sets ERRORS.commit_refused. An accepted at-once
commit therefore completes unless a core reset cuts it, and a commit at frame completes at the next start of frame, or
at once when an at-once commit follows it, so control never hangs while video is stopped.

Lattice access
--------------

The lattice has 17 x 17 x 17 nodes of three 13-bit components (R in [38:26], G in [25:13], B in [12:0] of a 39-bit node).
Node (r, g, b) belongs to class k = 4 (r mod 2) + 2 (g mod 2) + (b mod 2) and lies in word ((r div 2) x 9 + g div 2) x 3 +
(b div 2) div 3 of that class's bank, in slot (b div 2) mod 3, with slot 0 in word bits [38:0], slot 1 in [77:39] and slot 2
in [116:78]. Each lane has its own copy of all eight banks.

A lattice write packet has OP 2, ADDR[10:8] the class, ADDR[7:0] the word (0 to 255) and four payload words: bits
[31:0], [63:32], [95:64] and [116:96] of the lattice word (bits [31:21] of the last payload word are ignored). It writes
the word into that class's bank of both lanes. A lattice read packet has OP 3, ADDR[12] the lane, ADDR[10:8] the class
and ADDR[7:0] the word. It clears STATUS.lattice_read_valid and starts a read of that lane's bank; when it completes,
LATTICE_READ_DATA holds the word (bits [31:21] of the last register zero) and lattice_read_valid is set. Other ADDR bits are
ignored.

A lattice access is refused (answered with "refused", ERRORS.lattice_refused set, nothing started) while:

- a commit is pending, from its acceptance until its handshake returns to idle, because that commit may enable the lattice;
- STATUS.lattice_enabled is set;
- the core is in reset (core_ready 0);
- another lattice access is in flight.

As a second guard, the core drops an access that finds the lattice enabled at the lattice address stage in its cycle,
and sets ERRORS.lattice_dropped; a dropped read leaves lattice_read_valid clear. A pixel read and a ring access therefore
never meet on a macro port. An accepted access completes within 6 ``ring_clk`` cycles after its status word.

Resets
------

Each reset is asserted asynchronously and synchronized into its own domain by two flip-flops. The logic uses the
synchronized reset. Let A0 be the first rising edge at which the reset input is low: the domain is in reset from edge
A0 + 2, so beats and ring words presented at A0 and A0 + 1 are still taken. Let E0 be the first rising edge of the
domain's clock at which the reset input is high again: the domain leaves reset at edge E0 + 2, so the first beat (or
ring word) taken is the one presented at E0 + 2. Beats and ring words presented while the domain is in reset, including
at E0 and E0 + 1, are dropped.

Core reset alone (``rst_n``):

- the pipeline is flushed: ``vid_out_tvalid``, ``vid_out_tuser`` and ``vid_out_tlast`` are low from the first edge in
  reset until beats taken after the reset have crossed the pipeline;
- every active register returns to its reset value (every unit bypassed, lattice disabled, the default values of the
  register map); the active segment tables keep their contents, unused while their units are bypassed;
- STATUS.core_ready falls within 3 ``ring_clk`` cycles of the reset's assertion. Once it has fallen it reads 0 for at
  least 6 ``ring_clk`` cycles, however short the reset, and a core reset while it reads 0 only prolongs that. It reads
  1 again 5 to 12 ``ring_clk`` cycles after ``rst_n`` last rises, because a handshake with the ring holds it at 0 until
  the ring has seen the reset. The ring refuses commits and lattice accesses until it reads 1 again;
- a commit pending at the core reset ends without loading once the core is out of reset: commit_aborted is set and
  commit_pending clears. An at-once commit that was accepted onto a pending commit is not lost with it: when the
  aborted handshake has returned, the ring requests it again and every stage loads at once. commit_pending stays set,
  and the shadow registers frozen, until that second handshake has returned;
- a lattice access in flight completes after the reset as dropped (lattice_dropped set); a write so dropped may still
  have reached the lattice;
- the lattice contents are kept.

Ring reset alone (``ring_rst_n``):

- the ring stops: ``ring_out_valid`` is low from the first edge in reset, and words arriving are dropped;
- the ERRORS flags and lattice_read_valid clear;
- video keeps flowing with the active values;
- with no commit pending, every shadow register with a reset value takes it at once;
- with a commit pending, the request stays up and is cancelled: a commit at frame whose start-of-frame beat has not begun
  loading ends without loading (commit_aborted is set), and one that has begun completes. Meanwhile STATUS.defaults_pending
  is set and the shadow registers keep their values, so the core never loads a mixture. One ``ring_clk`` cycle after
  commit_pending clears, the shadow registers take their defaults and defaults_pending clears. Until then the shadow
  registers are frozen, so writes to them and commits are refused, while a write to ERRORS is taken;
- a lattice access in flight completes; the data of a read is discarded.

A ring reset cancels only a commit at frame. An at-once commit, and a commit at frame whose promotion reached the core
before the cancel, completes. A core reset that comes after the core has acknowledged a commit leaves that outcome as it
was returned, although the active registers go back to their reset values.

Both resets together (and power-up):

- while both domains are in reset, each handshake returns to idle without loading, performing anything or setting a
  flag, and the shadow registers then take their defaults. A commit that ended before both domains were in reset keeps
  its flag, within the bounds given under "ERRORS";
- at power-up both resets must be asserted together for at least 8 ``ring_clk`` cycles, so that the handshakes start idle;
- each reset must stay asserted for at least two cycles of its own domain's clock, because it is sampled by that clock.

A lattice read that is refused leaves lattice_read_valid as it was. LATTICE_READ_DATA has no reset: a ring reset clears
lattice_read_valid and leaves the data register unchanged.

Neither side ever sees a spurious request or acknowledge from the other side's reset: a request is cleared only through
the handshake, and a core that leaves reset answers a standing request as aborted.

Requests that meet
------------------

=============================================== ========================================================================
Case                                            Outcome
=============================================== ========================================================================
shadow register write while frozen              refused, not written, write_refused set
register read while a commit is pending         performed, returns the frozen shadow value
lattice access while a commit is pending        refused
lattice access while the lattice is enabled     refused; the core guard drops any that still reaches it
second lattice access before the first ends     refused
commit while a lattice access is in flight      refused
at-frame commit while a commit is pending       refused
at-once commit while an at-frame one is pending accepted, promotes it as described under "Commit"
packets back to back                            each handled in order; the ring has no gaps of its own
packet for a register that does not exist       address fault; reads return 0, writes are ignored
write to a read-only register                   address fault, no effect
reserved OP or wrong LEN                        packet fault, nothing started, payload forwarded unchanged
header before the last word of a taken packet   the old packet is cut short, bad_packet set
response arriving at any corrector              forwarded unchanged
write of ERRORS while frozen                    taken: the bits written as 1 clear, no "write refused" in the status,
                                                write_refused not set (revision 1: refused, see "Revisions")
write packet from ERRORS on while frozen        the ERRORS word is taken, and every later word to a shadow register
                                                is refused and sets write_refused
write of ERRORS in the cycle that sets a flag   the flag stays set, frozen or not
core reset during a commit                      the commit ends without loading, after the core leaves reset
ring reset during a commit                      see "Resets"
=============================================== ========================================================================

16-segment derivative
---------------------

The derivative ``color_corrector_seg16`` is the same design with 16 segments in each linearizer and gamma curve instead
of 8. Its ports, video timing, latency, ring protocol, commits and resets are those described above. The segment count,
the ID and CONFIG values and the number of segment registers are all that differ.

=========================== ======== ============ ========
Level                       Segments ID           CONFIG
=========================== ======== ============ ========
``color_corrector``         8        0x4343_0003  0x2708
``color_corrector_seg16``   16       0x4343_1003  0x2710
=========================== ======== ============ ========

ID holds 0x4343 in bits [31:16], the variant in [15:8] (0x00 for 8 segments, 0x10 for 16) and the revision in [7:0],
3 in release 1.4 (see "Revisions"). CONFIG holds the segment count in [7:0] and LATENCY in [15:8].

Segment registers
~~~~~~~~~~~~~~~~~

The segment registers keep the addressing of the register map, 0x1000 + 0x80 *c* + 4 *s* + field, with *s* from 0 to
15. Segments 8 to 15 of each curve take the 32 addresses after segment 7:

===== ============= ================ =================
Curve Function      Segments 0 to 7  Segments 8 to 15
===== ============= ================ =================
0     linearizer R  0x1000 - 0x101F  0x1020 - 0x103F
1     linearizer G  0x1080 - 0x109F  0x10A0 - 0x10BF
2     linearizer B  0x1100 - 0x111F  0x1120 - 0x113F
3     gamma R       0x1180 - 0x119F  0x11A0 - 0x11BF
4     gamma G       0x1200 - 0x121F  0x1220 - 0x123F
5     gamma B       0x1280 - 0x129F  0x12A0 - 0x12BF
===== ============= ================ =================

The new registers have the same fields, widths and access as segments 0 to 7, and no reset value. Addresses of segments
16 to 31 hold no register. In the base, segments 8 to 31 hold none.

Loading an 8-segment table
~~~~~~~~~~~~~~~~~~~~~~~~~~

An 8-segment table gives exactly the base's output in the derivative when it is loaded as follows:

- segments 0 to 7 take the table as it is;
- each of segments 8 to 15 takes SEG_START 0x0000_7FFF (start 32767, the top input, with shift 0), SEG_BASE equal to
  the 8-segment curve's output at input 32767, and SEG_SLOPE and SEG_CURVE 0.

Because every added segment starts at the top input, an input of 32767 is the only one that selects one of them
(segment 15), and there it gives the value of the 8-segment table. Every other input selects the segment that it
selects in the base. The testbench run ``seg8load`` loads fitted and random 8-segment tables in this way and checks
every output beat against the 8-segment model.

Software written for the base must not run unchanged on the derivative. A driver that writes segments 0 to 7 alone
leaves segments 8 to 15 undefined, and any of them whose start lies at or below an input will take that input. Software
reads ID first, whose bits [15:8] tell the two levels apart, and loads the number of segments that CONFIG[7:0] gives.

Curve accuracy
~~~~~~~~~~~~~~

The model fits each curve at both segment counts. The table below is the output of ``python3 model/curve_report.py
--segments 8 16``. It gives the worst error against the exact curve over inputs 0 to 16384, in LSB of the 16-bit value
(1.0 = 16384), and for gamma also in 12-bit output codes. Every fitted curve is monotonic over the whole signed input
range.

====== ========= ======== ========= ======== =========== =================== =========
curve  direction segments worst LSB at input worst codes worst LSB from 1024 monotonic
====== ========= ======== ========= ======== =========== =================== =========
pq     linearize 8        15.22     13634                15.22               yes
pq     linearize 16       8.63      16322                8.63                yes
pq     gamma     8        601.99    15       150.50      320.92              yes
pq     gamma     16       200.44    86       50.11       182.54              yes
hlg    linearize 8        2.92      14704                2.92                yes
hlg    linearize 16       1.13      8030                 1.13                yes
hlg    gamma     8        179.00    3        44.75       152.53              yes
hlg    gamma     16       63.10     71       15.77       44.43               yes
bt1886 linearize 8        1.67      8384                 1.67                yes
bt1886 linearize 16       0.95      7593                 0.95                yes
bt1886 gamma     8        121.65    1        30.41       103.67              yes
bt1886 gamma     16       39.24     6        9.81        27.92               yes
====== ========= ======== ========= ======== =========== =================== =========

At 16 segments the worst gamma error of each curve falls to about a third of its value at 8. As at 8 segments, the
worst gamma errors lie near black, at inputs below 100.

Revisions
---------

ID[7:0] gives the revision. Both levels share it, and nothing at the ports but ID, the rule for ERRORS and the reset
edges below tells the revisions apart.

======== ============ =========== ================= =========================== ====================
Revision Releases     ID, base    ID, derivative    A write to ERRORS while     Reset edges
                                                    the shadows are frozen
======== ============ =========== ================= =========================== ====================
1        1.0 to 1.2.1 0x4343_0001 0x4343_1001 (from refused                     as listed below
                                  release 1.1)
2        1.3          0x4343_0002 0x4343_1002       taken                       as listed below
3        1.4          0x4343_0003 0x4343_1003       taken                       as this document
======== ============ =========== ================= =========================== ====================

In revision 1 a write to ERRORS while the shadow registers are frozen is refused like a write to a shadow register:
it clears no bit, the status word has "write refused" set, and ERRORS.write_refused is set. A write packet that
clears ERRORS during a commit or while the defaults are pending therefore leaves every flag set and adds
write_refused. Revision 2 takes that write, as "Register map" gives. Every other rule of this document holds for both
revisions. Software that must run on both reads ID first and, on revision 1, clears ERRORS only while
STATUS.commit_pending and STATUS.defaults_pending are both clear.

Revisions 1 and 2 differ from revision 3 at the reset edges:

- at the first edge in a core reset, ``vid_out_tdata`` takes the beat in the last pipeline stage, which never leaves
  with ``vid_out_tvalid`` high;
- a ring word presented at the first edge in a ring reset or at E0 + 1 still acts: a payload word can write a segment
  table, and a header can set bad_packet, which a ring reset does not clear in the cycle that the event sets it;
- a commit that a ring reset cancelled and that ended while the ring reset was held loses its commit_aborted to any core
  reset that follows within the ring reset;
- STATUS.core_ready reads 0 only as long as the synchronized core reset lasts, so a core reset shorter than a
  ``ring_clk`` cycle can pass without a read or the ring's refusals seeing it.
