..
   ------------------------------------------------------------------
   specification.rst  Thirsk-SIC design specification
   ------------------------------------------------------------------

================================
Thirsk-SIC design specification
================================

1 Design
========

Thirsk-SIC is the self-interference canceller controller for one antenna
pair of a subband full-duplex radio unit. The radio-unit SoC places four
instances. Each one runs a residual digital canceller on the received
sample stream and computes the eight tap settings of the RF canceller that
sits between the PA and the LNA.

The block is one flat level, ``thirsk_sic``, in the ASAP7 kit. It holds
about 50,000 standard cells and 13 SRAM macros. Releases 1.0 and 1.1 are
signed off at a 1.0625 GHz core clock at the SS corner, and the G12 grade
of section 16 at 1.2 GHz. A single level was chosen because the
fixed-latency sample path and the two-clock capture memories would both
cross any partition boundary. Flat timing is therefore the sign-off timing.

The ports, registers and everything visible at them are specified in the
Thirsk-SIC interface specification. This document defines the units, the
arithmetic, the clocks and resets, the crossings, and the physical plan.

2 Units and data flow
=====================

Samples enter on the west edge. The canceller subtracts a six-tap FIR of
the TX reference from RX and sends the result to the DFE on the east edge.
On request, the capture unit writes 512-sample snapshots of RX and TX into
four two-clock macros. The core side computes a DFT of each snapshot on the
shared MAC lanes, accumulates the cross-spectrum and TX power per bin,
normalizes, and iterates a least-squares fit of 14 complex weights. The
solved RF weights leave as tap codes on the west edge, and the digital
weights return to the canceller as FIR coefficients.

The units are listed in the following table.

=====================  ===================  ==========  =============================================
Unit                   Module               Clock       Function
=====================  ===================  ==========  =============================================
Canceller              sic_canceller        smp_clk     Input registers, TX delay line, FIR,
                                                        subtraction, output pipeline
Capture                sic_capture          smp_clk     Slot-aligned writer of 512 RX and 512 TX
                                                        samples
Tap output             sic_tap_out          smp_clk     Shadow and active coefficients and tap codes,
                                                        tap-code port registers
MAC lane (x LANES)     sic_cmac_lane        core_clk    16x16 complex multiply-accumulate
Measurement            sic_measure          core_clk    DFT sequencer, twiddle table, spectrum
                                                        read-modify-write
Solver                 sic_solver           core_clk    Bank feed, normalizer and divider, bin loop,
                                                        error, weight update
CORDIC                 sic_cordic           core_clk    Vectoring and rotation, code quantizer and
                                                        weight rebuild
Registers              sic_regs             core_clk    Control, status, parameters, bank window,
                                                        commands
APB bridge             sic_apb_bridge       apb_clk,    APB4 slave and request handshake into
                                            core_clk    core_clk
Wrappers               sic_sync,            all         Synchronizers, reset synchronizers, clock
                       sic_reset_sync,                  gates and SRAMs
                       sic_clock_gate,
                       sic_ram_1p_128x64,
                       sic_ram_2c_128x64
=====================  ===================  ==========  =============================================

The lane count LANES (1 to 3) is the sizing parameter, and every unit is
written for any value in that range. The first full synthesis gave about
45,200 cells at two lanes and 50,905 at three, so LANES is 3, the value
nearest the planned 50,000 cells. All multiplies of measurement and
solve run on the lanes. The only other arithmetic units are the FIR, the
divider and the CORDIC.

3 Clocks, modes and resets
==========================

3.1 Clocks
----------

The clocks are listed in the following table. SDC clock names equal the
port names in both modes.

=========  ==============  ===========  ===================================
Clock      Period (func)   Port side    Source
=========  ==============  ===========  ===================================
core_clk   0.941176 ns     north        SoC core PLL
smp_clk    2.034505 ns     west         Converter PLL, asynchronous to core_clk
apb_clk    8.0 ns          south        Peripheral clock, asynchronous to both
=========  ==============  ===========  ===================================

The G12 grade runs core_clk at 1.2 GHz (section 16).

3.2 Modes
---------

In ``func`` the three clocks run at the periods above and scan_en is held
low. In ``shift`` one 100 MHz tester clock drives all three clock ports,
so the three clocks are defined with a 10 ns period and one waveform and
are timed against each other. Setup is signed off at SS, and hold at SS,
TT and FF, in both modes.

3.3 Resets
----------

Each domain has its own active-low reset pin. The pin is asserted
asynchronously into a reset synchronizer of two flip-flops with
asynchronous clear, clocked by the domain's clock. The synchronizer's
output passes through two further ordinary flip-flops, and only the output
of the last one is used: as the synchronous reset of the domain's
registers, in the enable of every clock gate, and as the domain's reset
status sent to the other domains. Assertion inside the domain is then
synchronous too, so that every register that a reset clears, a toggle and
its valid bit among them, clears on the same edge. The domain is in reset
from at most two edges after the pin falls until four edges after it
rises.

Every flip-flop outside the reset synchronizers has a synchronous reset or
none, because the kit's scan flip-flops have no asynchronous reset.

The minimum reset length is set by the deepest handshake that a reset must
clear, an APB access in flight when apb_rst_n falls. The request reaches
the core after at most four core_clk cycles (4 ns), the core executes it
in at most 16 cycles (17 ns), and its acknowledge reaches the APB domain
after at most three apb_clk cycles (24 ns). The APB domain must still be in
reset when that acknowledge arrives, so that it is absorbed (section
5.3). With the two cycles of assertion delay this needs 61 ns, and every
reset is specified at a minimum of 64 ns with all clocks running.

3.4 Clock gates
---------------

Clock gates are sic_clock_gate (ICGx1) with the domain's reset ORed into
the enable, so that a gated register is clocked during reset and takes
its reset value, and with SE on scan_en.

4 Algorithm and arithmetic
==========================

4.1 Notation
------------

All values are integers. The functions used below are listed in the
following table.

===============  ============================================================
Function         Definition
===============  ============================================================
rnd(v, s)        floor((v + 2^(s-1)) / 2^s) for s >= 1, and v for s = 0
sat(v, n)        v limited to the range -2^(n-1) to 2^(n-1)-1
trunc(a / b)     the quotient rounded toward zero
a·b (complex)    (aI·bI - aQ·bQ, aI·bQ + aQ·bI)
conj(a)          (aI, -aQ)
===============  ============================================================

rnd and sat apply to I and Q separately. Shifts of negative values are
arithmetic (floor). Sums of products on the MAC lanes are exact in 40-bit
accumulators, so their order does not matter.

4.2 Canceller
-------------

The canceller computes, for the RX sample x_rx of each cycle and the TX
delay line d(0) to d(5),

    y   = sum over k = 0 to 5 of c(k)·d(k)
    f   = sat(rnd(y, 9), 16)
    out = sat(x_rx - f, 16)

with 10-bit coefficients c(k) (9 fraction bits). The 24 real products are
16 x 10 bits, and y needs 30 bits.

4.3 Measurement
---------------

A snapshot holds RX samples y(n) and TX samples x(n), n = 0 to 511. It is
split into four segments s of 128 samples. The twiddle table holds, for
m = 0 to 127,

    W(m) = (rh(32767·cos(2πm/128)), rh(-32767·sin(2πm/128)))

where rh rounds half away from zero. For each segment and each bin b = 0
to 127 the DFTs are

    X(b) = sat(rnd(sum over n = 0 to 127 of x(128s+n)·W(b·n mod 128), 22), 16)
    Y(b) = sat(rnd(sum over n = 0 to 127 of y(128s+n)·W(b·n mod 128), 22), 16)

and the bin's contributions are

    c(b) = rnd(Y(b)·conj(X(b)), 5)
    p(b) = rnd(X_I(b)^2 + X_Q(b)^2, 5)

The first segment of the first snapshot of a measurement writes
C(b) = c(b) and P(b) = p(b). Every later segment accumulates with
saturation, C(b) = sat(C(b) + c(b), 32) and P(b) = sat(P(b) + p(b), 32),
in the order of snapshots and, within each, of segments. ERROR.SPEC_SAT is
set when any of these additions saturates.

For samples within full scale (a magnitude of at most 32767), the
magnitudes of X and Y stay below 32767.2, so 64 segments (16 snapshots of
four) stay below 2^31 - 2^16. Only samples beyond full scale in magnitude
can saturate the sums: a constant input of 0x7FFF7FFF gives
p(0) = 67,100,672 for each segment and saturates P(0) and the I part of
C(0) in the 33rd segment. One
snapshot costs 131,072 complex MACs, which is 65,536 core_clk cycles at
LANES = 2.

4.4 Normalization
-----------------

Normalization runs once for each measurement, at the first SOLVE after
it. For each bin b:

    masked(b) = 1 if P(b) <= FLOOR (unsigned), else 0
    q(b)      = 0 if masked(b), else sat(trunc(C(b)·2^15 / P(b)), 16)
    R(b)      = sum over t = 0 to 7 of v(t)·H(t, b)
    T(b)      = sat(q(b) - rnd(R(b), 15), 16)

q is computed for I and Q separately, and saturates where a component of
the bin's RX-to-TX gain reaches 1. v(t) is the weight rebuilt
(section 4.6) from tap code t of the measurement's capture record, so
that R(b) is the response of the RF codes that were really applied during
the capture. T(b) is written over C(b), sign-extended to 32 bits. The mask
is held in a 128-bit register (MASK0 to MASK3).

The tap responses H(k, b), 16-bit I and Q with 15 fraction bits, are
loaded by software into the response banks before a solve. Taps 0 to 7
are the RF taps. Taps 8 to 13 are the digital taps 0 to 5, and their
responses are loaded as positive delays, H(8+j, b) = 32767·exp(-i2πbj/128)
rounded, because the canceller's FIR coefficients are the negated digital
weights (section 4.7).

4.5 Iteration
-------------

The weight state w(k), k = 0 to 13, is 24 bits for each component with 23
fraction bits. The forward weights of one iteration are

    u(k)     = sat(rnd(w(k), 8), 16)             for every k
    a(t), p(t) = quantize(u(t))                  for t = 0 to 7 (section 4.6)
    f(t)     = rebuild(a(t), p(t))               for t = 0 to 7
    f(k)     = u(k)                              for k = 8 to 13

One iteration visits the bins b = 0 to 127 in order:

    S(b) = sum over k = 0 to 13 of f(k)·H(k, b)
    e(b) = 0 if masked(b), else sat(T(b) + rnd(S(b), 15), 16)
    g(k) = sum over b of conj(H(k, b))·e(b)       for every k

and then updates

    w(k) = sat(w(k) - rnd(g(k), SHIFT_RF), 24)    for k = 0 to 7
    w(k) = sat(w(k) - rnd(g(k), SHIFT_DIG), 24)   for k = 8 to 13

A solve runs ITERATIONS full iterations followed by HOLD_ITERATIONS
iterations in which only the digital weights are updated. The RF codes
are recomputed at the start of every iteration, so in the held iterations
they stay those of the last full update. The forward pass thus fits the
digital taps to the rebuilt RF weights, which is what the RF canceller
really applies, while the update acts on the unquantized RF weights so
that steps smaller than one code are not lost. At the end, SOL_CODE(t) is
quantize(u(t)) of the final weights and SOL_COEF(j) is as section 4.7
gives.

The products and sums have the following bounds: each component of f·H
is below 2^31, so S(b) < 2^35, and g(k) < 2^38, which fits the 40-bit
accumulators.

The weight state is at 2^23 and g at 2^30 for unit values, and g(k) sums
over the bins. With responses of unit magnitude over N unmasked bins, an
update with shift s therefore removes N·2^(7-s)·d from a weight error d.
The fit converges only while 2^(7-s) times the largest eigenvalue of the
matrix M(k, l) = sum over unmasked b of conj(H(k, b))·H(l, b), in units of
2^30, is below 2. The digital taps of section 4.4 have magnitude 32767 in
all 128 bins, which gives a step of 2^(14-s)·d, so they need a shift of at
least 14. At the reset shift of 12 their step is 4·d and the solve
diverges.

4.6 Quantization and rebuild
----------------------------

The CORDIC uses 14 iterations and 16-bit angles in units of 1/65536 of a
turn. Its tables are

    A(i)   = rh(atan(2^-i)·65536 / 2π)                  i = 0 to 13
    K      = product over i = 0 to 13 of sqrt(1 + 2^-2i)
    THR(j) = rh(4·K·32768·10^(-(j + 0.5)/80))          j = 0 to 126
    MAG(a) = rh(4·32768·10^(-a/80) / K)                 a = 0 to 127

quantize(wI, wQ) gives attenuation a and phase p:

1. If wI = wQ = 0, then a = 127 and p = 0.
2. x = 4·wI, y = 4·wQ, z = 0. If x < 0, then x = -x, y = -y and z = 32768.
3. For i = 0 to 13, from the old values: if y >= 0, then
   x = x + (y >> i), y = y - (x >> i), z = z + A(i); otherwise
   x = x - (y >> i), y = y + (x >> i), z = z - A(i).
4. p = floor(((z mod 65536) + 128) / 256) mod 256.
5. a is the number of j in 0 to 126 for which x < THR(j).

rebuild(a, p) gives the weight (vI, vQ):

1. x = MAG(a), y = 0, z = 256·p.
2. If 64 <= p < 192, then x = -x and z = z - 32768. If z >= 32768, then
   z = z - 65536.
3. For i = 0 to 13, from the old values: if z >= 0, then
   x = x - (y >> i), y = y + (x >> i), z = z - A(i); otherwise
   x = x + (y >> i), y = y - (x >> i), z = z + A(i).
4. vI = sat(rnd(x, 2), 16), vQ = sat(rnd(y, 2), 16).

x and y stay below 2^19 in magnitude. The rebuilt weight lies within
12 LSB of the exact value of its codes, and quantize(rebuild(a, p)) is
(a, p) for every code.

4.7 Coefficients
----------------

The digital weights are solved as additions to the residual, and the
canceller subtracts its FIR. Each coefficient is therefore the negated
weight:

    c(j) = sat(rnd(-w(8+j), 14), 10)             j = 0 to 5

4.8 Schedule and throughput
---------------------------

Each iteration reads, for every bin, T(b) and the 14 tap responses. The
seven response banks hold taps 2m and 2m+1 of bin b at address b, so one
parallel read gives all 14 taps of a bin. Each read goes into a 448-bit
bank feed register beside the banks, from which a tap selector gives lane
i the tap L·c+i in cycle c of a phase. No lane reads a bank output
directly.

A bin slot takes ceil(28/L) cycles, with the forward pass of bin b+1 run
in the same slot as the gradient pass of bin b. The iteration then takes
128·ceil(28/L) cycles plus a fixed overhead for quantization, rebuild and
update. The goal is 128·ceil(28/L)·1.06 cycles, which is 1,900 cycles at
L = 2 and 1,356 cycles at the chosen L = 3.

Each lane keeps its share of the 14 gradient accumulators (40 bits for
each component) in a rotating register ring, because the taps are visited
in a fixed order. The accumulate loop is one register, one adder and one
enable, with the product registered before the add, so that it closes in
one core_clk cycle.

5 Crossings
===========

5.1 Crossing list
-----------------

The crossings are listed in the following table. Synchronizers into
core_clk have three stages and all others two.

==========  ==========  ==============================================  ======================
From        To          Signals                                         Scheme
==========  ==========  ==============================================  ======================
apb_clk     core_clk    request toggle; address, data, direction,       synchronizer;
                        strobes, valid                                  qualified
core_clk    apb_clk     acknowledge toggle; read data, error, valid     synchronizer;
                                                                        qualified
core_clk    smp_clk     capture request toggle; settle count, valid     synchronizer;
                                                                        qualified
core_clk    smp_clk     update toggle; codes, coefficients, valid       synchronizer;
                                                                        qualified
smp_clk     core_clk    capture-done toggle; record, valid              synchronizer;
                                                                        qualified
smp_clk     core_clk    sample-domain reset status                      synchronizer
core_clk    apb_clk,    core-domain reset status                        synchronizer
            smp_clk
apb_clk     core_clk    APB-domain reset status                         synchronizer
pins        own domain  core_rst_n, smp_rst_n, apb_rst_n                reset
==========  ==========  ==============================================  ======================

Every crossing path has a set_max_delay bound of the faster clock's
period with set_false_path -hold.

5.2 Toggle handshakes
---------------------

Each transfer between domains is a qualified word and a toggle. The sender
registers the word, with its valid bit set, at least one cycle before it
flips the toggle, and holds it until the receiver can no longer take it:
until the acknowledge for an APB request, until the next request for an
acknowledge or a capture-done word, for as long as the capture is pending
for a capture request, and for 64 core_clk cycles for an update. The
receiver synchronizes the toggle, and in the cycle in which the
synchronized toggle differs from its own copy it updates the copy and
takes the word if, and only if, its valid bit is set. A reset of the
sender does not shorten the hold (section 5.3).

5.3 Resets and handshakes
-------------------------

No reset changes a word, its valid bit or its toggle while the receiver
can still take the word. The receiver takes nothing while it is in
reset or sees the sender's reset status asserted, and it sees that status
up to one crossing delay and two of its own cycles late: 5.1 ns in the
sample domain and 25 ns in the APB domain. Each word, with its valid bit
and toggle, is therefore cleared as the following table gives.

===============  ==========================================  ==========================================
Word             Cleared by                                  Receiver at that time
===============  ==========================================  ==========================================
APB request      APB reset                                   Has taken the word, within 5 ns of the
                                                             toggle and before the next apb_clk edge
Acknowledge      APB-domain reset status, in core_clk        In reset
Capture request  Core reset, from its eighth cycle on        Sees the core reset status, 7.5 ns after
                                                             the reset at the earliest
Update           Core reset, from its eighth cycle on        As for a capture request
Capture done     Core-domain reset status, in smp_clk        In reset
===============  ==========================================  ==========================================

Every core reset reaches the late-cleared words, because a reset lasts
at least 64 ns. The toggle and the valid bit are cleared on the same
edge, so a toggle flipped by a reset arrives with an invalid word and the
receiver takes nothing, in whichever order it sees the toggle and the
reset status. While the receiver is in reset, or while it sees the
sender's reset status asserted, its copy follows the synchronized toggle
and it takes no word. A receiver that is not waiting for a word (an APB
bridge with no access outstanding) lets its copy follow the synchronized
toggle too. The outcomes are as follows.

- An APB reset during an access: the core completes the access, and its
  acknowledge arrives while the APB domain is still in reset and is
  absorbed.
- An APB reset after a write: the toggle flip has an invalid word, so the
  write is not repeated.
- A core reset: the sample side aborts a capture, drops a pending update
  and keeps its active values. An update sent before the reset is
  applied whole or not at all, and never from a reset-flipped toggle. A
  read whose acknowledge is in flight completes with the register's value
  or with an error, and later accesses complete with an error.
- A sample-domain reset: the core fails a pending capture and a running
  measurement. The capture-done word and toggle keep their values, so no
  finished capture is announced by the reset.

6 Memories
==========

The 13 macros are the kit's 128x64 SRAMs, each behind a wrapper, and are
listed in the following table. Every word is written whole, so the write
masks of the capture macros are tied to all ones.

===========================  ===================  ======================  ==================
Instances                    Macro                Clocks                  Contents
===========================  ===================  ======================  ==================
u_cap_rx0, u_cap_rx1         fakeregfile_128x64   write smp, read core    RX samples 0 to 255
                                                                          and 256 to 511
u_cap_tx0, u_cap_tx1         fakeregfile_128x64   write smp, read core    TX samples, same
u_spec_cross                 fakeram7_128x64      core                    C(b), then T(b)
u_spec_power                 fakeram7_128x64      core                    P(b)
u_resp0 to u_resp6           fakeram7_128x64      core                    H(2m, b), H(2m+1, b)
===========================  ===================  ======================  ==================

Both macros register their read data on the clock edge that samples the
address, so data is available one cycle after the address. The kit ships
no usable simulation model, so the project's own models (tb/macros) have
the LEF's pins. Their Liberty has a typical view only, so every figure that
rests on a macro's timing or power is an estimate, and the SDC derates
these instances by 10%.

The data of a macro is read only after its writer has finished. A capture
macro is read only after the capture-done handshake, and the banks are
open to APB only while the engine is idle.

7 Sample path
=============

RX in to RX out is exactly seven register stages, port registers
included. The stages are listed in the following table.

=====  ====================  ================================================
Stage  Place                 Work
=====  ====================  ================================================
S1     west edge             Input registers and TX delay line
S2     sample column         24 real 16x10 products
S3     sample column         Sum over six taps
S4     sample column         Round, saturate, subtract from RX, saturate
S5     north strip, x ~ 90   Retiming
S6     north strip, x ~ 150  Retiming
S7     east edge             Port registers
=====  ====================  ================================================

The TX delay line advances on txref_valid, and canc_valid is rx_valid
delayed by the same seven stages. New coefficients and tap codes take
effect together one cycle after slot_sync.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle with a west-east span twice its height.
Utilization is the area of the synthesized cells, counted as scan
flip-flops, plus the macro area, over the core area. The synthesis at the
RTL freeze gave 8,488 um2 of cells (with scan flip-flops), and the 13
macros take 4,374 um2, so 52% utilization needs 24,735 um2 of core. The
outline must hold 51.5% to 52.5%. Core heights lie on the 0.27 um rows,
and a core of 410 to 413 rows falls in that window. Only the macros' own
y positions must meet their M4 pin tracks, which they do on a 2.16 um
grid. The core is 412 rows high, 222.48 um by 111.24 um (24,749 um2,
51.97%), and a 2.16 um margin on every side gives a die of 226.80 um by
115.56 um (26,209 um2).

The following table gives the outline's figures.

=====================  ==================  ==========================
Figure                 Value               Limit
=====================  ==================  ==========================
Core                   222.48 x 111.24 um  twice as wide as high
Utilization            51.97%              51.5% to 52.5%
Die                    226.80 x 115.56 um  25,950 to 26,440 um2
Die area               26,209 um2
Margin                 2.16 um             every side
=====================  ==================  ==========================

8.2 Regions
-----------

Samples enter on the west edge and leave on the east edge, and the engine
reads the macros column by column, so the macros stand in columns across
the block with their pin edges facing the logic that uses them. Every pin
of both macro kinds lies on the macro's long west edge in R0, on M4. The
columns are placed in R0 or MY only, on the manufacturing grid. A channel
that holds cells is at least 14 um wide so that its rows get taps, and any
narrower gap between a macro and another macro or the core edge is
blocked. The macro columns, from west to east, are listed in the
following table with their places in the final layout.

==================  ================  ===========  =============================================
x (um)              Column            Orientation  Contents
==================  ================  ===========  =============================================
42.04 to 50.40      capture, west     MY           u_cap_rx0, u_cap_rx1, pins east
70.63 to 78.99      capture, east     R0           u_cap_tx0, u_cap_tx1, pins west, across a
                                                   20.2 um channel that holds the capture read
                                                   and write registers and clock leaves
82.26 to 98.98      west response     MY           u_resp0 to u_resp3 from the south edge, pins
                                                   east
153.00 to 169.72    east response     R0           u_resp4 to u_resp6, centered, pins west
172.74 to 189.46    spectrum          MY           u_spec_power, u_spec_cross, back to back with
                                                   the east response column, centered on the row
                                                   of VDD bumps, pins east
==================  ================  ===========  =============================================

The logic is not fenced. The placer puts each unit where its macros and
ports draw it, and the following table gives where each unit's registers
lie in the final layout (10th to 90th percentile in x, and the median y),
from the region report of stage 7_eco as built at commit c24f040. The
sample path fills the west edge by its ports. The solver lies between the two response columns, and
the MAC lanes lie east of the spectrum column, which they write. This
differs from the plan, which put the lanes between the response columns
and the solver in the east. The placed order met timing at every stage,
so the regions were left to the placer.

==============  =========  ==============  ========  ==================================
Unit            Registers  x (um)          y (um)    Neighbours
==============  =========  ==============  ========  ==================================
canceller       789        9.5 to 66.2     86.1      converter pins on the west edge
tap_out         489        6.9 to 58.5     64.5      tap-code pins on the west edge
capture         432        12.4 to 66.5    68.3      capture macros
solver          3,693      37.2 to 137.7   44.5      west and east response columns
lanes           3,072      152.1 to 213.5  50.8      spectrum column, east response column
measure         1,189      16.5 to 194.9   48.9      spread between capture and lanes
regs            730        20.2 to 119.8   71.3      capture settings, solver settings
bridge          186        79.7 to 133.6   7.6       APB pins on the south edge
==============  =========  ==============  ========  ==================================

The plan put the spectrum column at the north-east corner. There it stood
41 um from the nearest VDD bump, and sign-off read a static drop of 2.43%
at u_spec_cross. The column now stands back to back with the east response
column, facing the solver, on the row of VDD bumps, and the drop is 1.04%.

8.3 Pins
--------

The pins are placed by side as the interface specification's port table
gives. The west edge holds 190 signal pins (the converter inputs, the tap
codes and the sample clock and reset). The APB and scan pins are on the
south edge near the registers, the canceller outputs on the east edge and
core_clk and core_rst_n on the north edge. The east and west pins are on
M4 and the north and south pins on M5.

9 Clock trees
=============

Each domain has its own tree, rooted at its port. core_clk and smp_clk
are built to a mean insertion delay of 350 ps at SS, within 10%, to
balance with the neighbouring blocks. Skew is at most 80 ps over the
flip-flops of each domain at every corner. apb_clk has no insertion
target. Trunks use a double-width, double-spacing rule on M6 and M7.

Macro clock pins are not left on the tree builder's macro tree. They hang
on the register tree of their domain, one buffer level above the
flip-flops that launch into them, so that each macro is clocked early. A
capture macro's write and read clocks each take their leaf in the channel
beside the macro.

The offset of a macro clock pin is its arrival less the mean arrival at
the flip-flops of the same clock that launch into its inputs, both taken
without derates. It must be 20 to 130 ps early at every corner. The lower
end is set by hold on the write paths (flip-flop to macro input) at FF and
the upper end by hold on the read paths (macro output to flip-flop) at SS.
As the offsets grow from FF to SS with the delay of the tree, each end is
checked at every corner.

The shortest write path runs from u_capture.write_enable[3] to the wen_in
pin of u_cap_tx1. Its clock-to-Q, the NOR2 in front of the pin and the
wire take 56.4 ps at FF under the 0.95 early derate. The launching
flip-flops have a QN output only, and every write path therefore holds one
gate. The macros' 0.90 cell derate acts on their clock-to-output alone, and
the 50 ps hold check is timed as the view gives it. The macro-pin share of the
hold budget (section 12) is 269 um2, which would put four HB1xp67 cells
(59 ps at FF) on each of the 977 timed write pins and cover their hold
even without an early clock. Because the macros' hold comes from a
typical-only view, that share is kept for the view's error, and the early
clock alone must meet the write paths' hold.

Clocking a macro earlier takes the same amount from the setup slack of its
write paths and from the hold slack of its read paths, and adds it to the
setup slack of its read paths. At zero offset (the measured slack plus the
present offset) the write paths keep at least 380.6 ps of setup at SS.
This slack is read after the 28 ps and 60 ps setup uncertainty of core_clk
and smp_clk, which is the setup margin of section 12, so the offset may
take the rest. The read paths' hold is tighter. It is least at SS, because
the view gives the macros the same clock-to-output at every corner while
the capturing flip-flops behind the solver's clock gate are clocked later,
and at zero offset it is 133.8 ps. The read paths' setup only gains, and
is at least 354.8 ps at SS at zero offset.

The terms and the resulting window are listed in the following table. The
lower-end terms are those of the shortest write path, and each end is
rounded to 10 ps towards the inside of the window.

=======================================================  ======  ========
Term                                                     Corner  ps
=======================================================  ======  ========
Macro input hold, from the view without derate           FF      +50.0
Hold uncertainty                                         FF      +8.0
Clock-to-Q, NOR2 and wire at the 0.95 derate             FF      -56.4
Clock derates below the common point, after CRPR         FF      +9.6
Launching flip-flop ahead of its macro's mean            FF      +5.3
Delay cells at the macro pins                            FF      0.0
Offset needed                                            FF      16.5
Lower end of the window                                  FF      20
Write-path setup slack at zero offset, u_resp0 wd_in[2]  SS      380.6
Read-path hold slack at zero offset, u_resp6 rd_out[61]  SS      133.8
Upper end of the window                                  SS      130
=======================================================  ======  ========

Every measured number in this section comes from the 7_eco stage at
commit 72abb9e, timed on its own extraction with the functional
constraints. On that stage the offsets are 30.2 to 48.9 ps early at FF,
43.1 to 63.0 ps at TT and 67.4 to 90.7 ps at SS. The clock report of the
released layout, rebuilt at commit c24f040 with the hold cells of a 13 ps
ECO margin, gives the same offsets on sign-off's parasitics.

10 Scan
=======

There are eight chains, scan_in[i] to scan_out[i], of equal length within
5%. Flip-flops are swapped to the kit's scan flip-flop (SDFHx, with QN
only, so the chains invert) after the floorplan, and the chains are
stitched by location after global placement. The flip-flops are ordered
by domain (smp_clk, core_clk, apb_clk) and cut into eight equal chains, so
that a chain changes domain at most once. Each change passes through a
lockup latch (DLLx1) clocked by the launching domain, so that the
cross-domain links need no delay cells. The reset synchronizers are not
scanned, and no chain ends on a synchronizer's first stage. Clock gates
take scan_en on SE, the macros' enables are held off while scan_en is
high, and scan_en is distributed by a buffer tree clustered by location.

The flow's own constraints leave scan_en free, so that repair sees both
the functional and the shift paths, because a clock gate whose SE is held
at 1 passes no edge in the flow's timer. Only the sign-off modes hold
scan_en by case analysis.

11 Power grid
=============

The supplies are VDD and VSS. M1 and M2 carry the rails, M5 and M6 the
lower straps at a 2.7 um pitch, M7 thin straps that join M6 to M8, and M8
and M9 a mesh of 1.5 um straps at a 5 um pitch, with three straps of each
rail under each of its bumps. No signal uses M8 or M9. Each
macro gets M5 straps across its M4 supply pins.

The grid is fed at the SoC's bump sites on M9. The integration assumption
is a 50 um square grid of VDD bumps and another of VSS bumps, offset by
25 um in both axes, so that eight bumps of each rail fall over the block.
Each bump lands on a 16 um square of M9, and the sign-off's power sources
are the strap points under that square.

The static drop is at most 2% of the typical supply on each rail (14 mV
at 0.7 V). At about 120 mW, including 4 mW for each of the 13 macros, the
block draws about 170 mA over 0.025 mm2.

12 Timing budgets
=================

At SS a core_clk stage has about 800 ps for logic and wire after the 28 ps
uncertainty, the 5% derate, clock-to-output and setup. A macro read gives
about 240 ps of clock-to-output after the 10% derate on the typical-only
views, so every macro output is registered with no logic in front. At
smp_clk the west inputs leave 1.17 ns to the first register and the
outputs 1.07 ns from the last one. The east outputs must hold 50 ps past
the DFE's edge, so they form a hold class of their own.

Cells are LVT and RVT, with SLVT only where a path needs it, up to 25% of
cells. Hold repair uses the kit's HB delay cells. Hold-fixing cells stay
within 10% of the standard-cell area, planned as 3% for macro pins, 2% for
scan links, 1% for crossings, 1% for ports and 3% for the rest.

13 Sign-off set-up
==================

The level is thirsk_sic, the clocks core_clk, smp_clk and apb_clk, the
modes func and shift, and the port prefixes ``rx_``, ``txref_``,
``slot_``, ``tap_``, ``canc_``, ``apb_`` and ``scan_``. The corners are the kit's SS, TT and FF. As there
is one level, flat timing is the sign-off's own timing. The project's own
scripts measure what the sign-off command does not: utilization, outline
and aspect, skew, insertion delay and macro clock offsets, the SLVT share,
the hold-cell share by cause, a scan flush through every chain, a short
four-state simulation in which no control output is unknown after reset,
and the floorplan and scan rules of this section and section 8.

14 RTL freeze
=============

The RTL is frozen at commit 1fd63fe, the last change to rtl/, which set
LANES to 3. Synthesis of the frozen RTL gives 50,905 cells and 11,885 um2,
of which 7,688 um2 are standard cells and 4,197 um2 the macros' Liberty
area (4,374 um2 by their LEF). With the scan flip-flops, the cells take
8,488 um2, which sets the 222.48 um by 111.24 um core and the 226.80 um by
115.56 um die of section 8.1. From the freeze on, a change to the RTL
needs a reason from a report, a review or a failing test.

15 Release 1.1
==============

Release 1.1 adds the write protection of the interface specification,
section 4.3, and changes the ID to 0x53494302. It is made as an ECO on the
signed-off 1.0 layout, so that the 1.0 block, its timing and its
hand-off stay as they are.

15.1 APB bridge
---------------

In 1.0 the bridge launches an access in its staged state when the core
domain is out of reset, and refuses it otherwise. Release 1.1 widens the
refusal condition from the synchronized core reset status to that status
or a non-secure write (apb_pwrite and apb_pprot[1] high). The condition is
used wherever the reset status was, in the launch, refusal and
acknowledge terms, so that a non-secure write can never be both refused
and launched. A refused write flips no request toggle. The request word
is staged in the setup phase of every transfer except a non-secure write,
so that no request word of a non-secure write is ever formed.

apb_pprot[1] is read in the access phase like apb_psel and apb_penable,
and is not registered. APB4 holds it stable through the transfer, so the
widened condition cannot change while an access waits for its
acknowledge. No flip-flop, clock-tree sink or scan cell is added.

15.2 Registers
--------------

The ID is a constant of the core's read-data mux. Only bits 0 and 1
change. The next state of read-data bit 0 is ANDed with the inverse of the
ID read term, and the ID read term is ANDed with bit 0's old next state
and ORed into bit 1. The ID read term is the mux's own select of ID: a
valid, error-free read at word 0 with no bank read and no weight read
pending. Both bits keep their reset and hold terms, so their next states
equal those of the changed RTL from any state.

15.3 ECO
--------

The frozen 1.0 RTL and the 1.0 layout scripts stay unchanged, so the
build still makes the 1.0 database and signs it off. The RTL and
testbench changes are patches that the build applies to a copy. The copy
is synthesized with the 1.0 synthesis script, and that netlist is the
reference of the ECO's equivalence checks.

The ECO is a hand patch on the routed 1.0 database (stage 7_eco), written
as a script that finds each object by name and connection. It adds the
gates of sections 15.1 and 15.2 and a buffer at the apb_pprot[1] pin,
locks every cell of the 1.0 layout, legalizes the new cells in free sites
near their logic, repairs hold on the new paths, and routes again only the
nets it touched. Fill and the GDS follow. The result is stage 8_eco1.

The ECO is signed off with its own configuration. It holds the same
limits, names the patched copy as the design and its netlist as the
reference, and freezes ports, pins, pin order, outline, clock tree and
placement against 7_eco. The ECO's own targets are listed in the
following table.

=============================  =========================================================
Target                         Bound
=============================  =========================================================
Cells added                    150 at most
Start cells moved or removed   none
Timing                         every 1.0 setup and hold target, both modes, SS, TT, FF
Unread inputs                  apb_pprot[0] and apb_pprot[2] only
=============================  =========================================================

The new input path from apb_pprot[1] meets the APB input hold at FF,
where 1.0's worst hold lies (apb_pwdata[19]), and it must meet it with at
least the same slack.

16 G12 grade
============

The radio unit's faster SoC bin runs its core PLL at 1.2 GHz. The G12
grade serves it with the function of release 1.1 unchanged (the frozen RTL
with the 1.1 patch, write protection by apb_pprot[1] and ID 0x53494302),
closed at a core_clk of 1.2 GHz and dropped into the same slot. The
grade is a new layout of that function, not an ECO, and is signed off as
thirsk_sic_g12.

16.1 Kept and new
-----------------

What the grade keeps and what is laid out anew are listed in the following
table.

==================  ===========================================================
Item                G12 grade
==================  ===========================================================
Function            release 1.1, ID 0x53494302, with the 1.1 testbench
core_clk            0.833333 ns, uncertainty 28 ps for setup and 8 ps for hold
smp_clk, apb_clk    as 1.0 (section 3.1)
Shift mode          as 1.0, one 100 MHz tester clock on all three clock ports
Port budgets        as 1.0 (interface specification, section 2.2)
Die and core        equal to release 1.1's layout
Pins, pin order     equal to release 1.1's layout
Cells               new, from a new synthesis
Macro places        free within the rules of section 8.2; the 1.0 columns kept
Clock trees         new
==================  ===========================================================

The die, pins and pin order are kept so that the grade drops into the slot
of release 1.1 and its routing. Every other target is that of 1.0, in both
modes and at SS, TT and FF: setup and hold, the insertion delay, skew and
macro clock offset window of section 9, the hold-cell share by cause and
corner and the SLVT share of section 12, the static drop of section 11,
signals on M1 to M7, and the iteration goal of section 4.8. The drop and
power are computed at the grade's clock, with 4 mW for each macro.

16.2 Utilization
----------------

The outline is frozen, so the synthesized cells must fit the utilization
window of section 8.1 in the core of release 1.1. The core is 222.48 um by
111.24 um and the 13 macros take 4,374 um2 by their LEF outlines. The
release 1.1 layout rests on the cells of the RTL freeze (section 14). The
window's figures, with cells counted as scan flip-flops, are listed in the
following table.

================================  ==========  ======================
Figure                            um2         Utilization
================================  ==========  ======================
Core                              24,748.7
Macros                            4,374.0
Cells at the lower end            8,371.6     51.5%
Cells at the upper end            8,619.1     52.5%
Cells at the RTL freeze           8,488.0     51.97%
Headroom above the freeze         131.1       1.5% of the cells
================================  ==========  ======================

The die-area goal of sign-off cannot catch a miss, because the die does
not change. The utilization of the grade is therefore measured by the
project's floorplan check on its synthesized netlist.

No spare cells are placed. Every cell serves the function, and the window
has no room for them. A later change is made as a placed ECO, as release
1.1 was.

16.3 Timing closure
-------------------

In release 1.0 the worst core_clk path at SS is a CORDIC step, about
830 ps of logic for a 20-bit add and the sign of the next step. It had
28.1 ps of setup slack in the release sign-off run of commit c24f040. The
period is 107.8 ps shorter, so that path must gain about 80 ps, and every
core_clk path with less than 107.8 ps of slack at 1.0 must gain too. The
gradient accumulator's one-cycle add (section 4.8) is the other likely
limit. The RTL is locked and neither can be pipelined further, so the
gain must come from cells and placement.

The kit's RVT, LVT and SLVT cells of one function share a footprint, so a
threshold-voltage swap costs no area and is the main lever. Paths are
closed with LVT and RVT first, and SLVT is used only where a path needs
it. Its share is reported for every run and kept well below the 25% of
section 12, because that limit is set by leakage in the radio unit's
sealed enclosure. Synthesis restructures only the limiting cones for
depth and recovers area elsewhere. Flip-flops keep their names, so that
equivalence stays register to register.

16.4 Clock ratio and iteration time
-----------------------------------

The iteration goal of section 4.8 stays in cycles. The design counts an
iteration's length in ITER_CYCLES, which reads 1,340 cycles in releases
1.0 and 1.1 and in the grade alike, since the RTL is the same. They take
1,116.7 ns at 1.2 GHz, against 1,261.2 ns at 1.0625 GHz. The ratio of core_clk to smp_clk rises from 2.16
to 2.44. The crossings, the update latency bounds (interface
specification, section 9) and the workload are therefore simulated again
at the grade's period. The reset need of section 3.3 falls with the
period, and the minimum reset length is kept.

16.5 Hold and drop
------------------

Hold does not depend on the period, but the new clock trees and placement
make the hold at FF and the scan links new again, and both are closed
afresh. Upsizing for setup raises the placed area, the hold-cell area, the
SLVT share and the dynamic power together. The static drop grows with the
clock, so it is measured on the grade's layout at 1.2 GHz and not scaled
from release 1.1.

16.6 Sign-off
-------------

The grade has its own sign-off configuration. Its locked limits are those
of 1.0 with core_clk at 0.833333 ns in the functional mode. Its design
description is release 1.1's with core_clk's period and target at
0.833333 ns, with the grade's own flow constraints and with the grade's
own copy of the bench (section 16.7). It has its own
netlist and layout stages, and its frozen table keeps the ports, pins, pin
order and outline of release 1.1's final layout. Open items of every
configuration are kept in the testbench folder's pending list.

Releases 1.0 and 1.1 keep passing with their own configurations. ``make
signoff`` runs the three sign-offs one after another, the grade last,
because its frozen table reads release 1.1's layout.

16.7 The grade's bench
----------------------

The registers run's update-latency trial checks the bounds of the
interface specification, section 6.4. Each trial places one slot_sync at
the last smp_clk edge before the earliest arrival of the update, 44
core_clk and 2 smp_clk periods after the access edge of the APPLY write,
and one at the first edge after the latest, 45 core_clk and 3 smp_clk
periods after it. In the 1.1 bench the trial placed both only after the
write had completed, about 37 ns after its access edge, since the
acknowledge returns through the core and the APB synchronizers. At
1.0625 GHz the earliest arrival is 45.5 ns after the access edge, but at
1.2 GHz it is 40.7 ns, so in some trials the first usable edge had
passed and the bench's own schedule guard stopped the run.

The grade therefore has a copy of the 1.1 bench of its own, with one
more patch (``eco/tb_g12.patch``). In the update-latency trial only, the
bench notes the time before the APPLY write, issues the write in a
parallel branch, and waits until the APB master's access time is later
than that note, which is the access edge of this write. From there the
trial places its two slot_sync pulses at the same edges as before. Both
branches end before the trial's idle wait, since that wait uses the
same APB master, which has one request slot. Every check stays as it
was: the pending slot, the applying slot and its tap_strobe edge, one
strobe per trial, 32 trials and the schedule guard. The patch changes
only when the stimulus is issued, not what is checked. Releases 1.0 and
1.1 keep their benches.

The patched trial must fail on copies of the RTL in which the update is
sent one core_clk edge early, the sample side has one synchronizer stage
fewer, or the sample side is two stages late, and a hung APPLY write
must end the run by the bench's wait limit. An update one core_clk edge
or one synchronizer stage late still passes, as section 6.4 of the
interface specification states.

The bench's clocks are simulated at a resolution of 1 ps, so the
0.833333 ns core_clk runs at 0.834 ns in the grade's runs. The iteration
length of the grade is the design's count, ITER_CYCLES (1,340 cycles).
The bench's port figure times two SOLVEs by STATUS polls about 40 ns
apart and divides by the nominal period, so it resolves the length to
about 3 cycles only: it gives 1,342 cycles at 0.941 ns and 1,340 at
0.834 ns for the same RTL.

17 C60 derivative
=================

The radio unit's next SoC places its four canceller instances in smaller
slots. The C60 derivative serves it with release 1.1 unchanged in
function and clocks (the frozen RTL with the 1.1 patch, ID 0x53494302, and
the 1.1 testbench at core_clk 0.941176 ns), laid out anew in a 2:1
outline at 60% starting utilization. It is signed off as thirsk_sic_c60.

17.1 Kept and new
-----------------

What the derivative keeps and what is laid out anew are listed in the
following table.

==================  ===========================================================
Item                C60 derivative
==================  ===========================================================
Function            release 1.1, ID 0x53494302, with the 1.1 testbench
Clocks, modes       as 1.0 (section 3.1), core_clk 0.941176 ns
Port budgets        as 1.0 (interface specification, section 2.2)
Netlist             the 1.1 RTL synthesized with the 1.0 script and flow
                    constraints, in the derivative's own folder
Outline             2:1 at 59.5% to 60.5% (section 17.2)
Pins                the edge, layer and order of every pin of release 1.1,
                    spread over the new edges
Macro places        new (section 17.3)
Cells, trees        new
==================  ===========================================================

Every other target is that of 1.0 in both modes and at SS, TT and FF:
setup and hold, the insertion delay, skew and macro clock offset window of
section 9, the hold-cell share by cause and corner and the SLVT share of
section 12, the static drop of section 11 with 4 mW for each macro,
signals on M1 to M7, the iteration goal of section 4.8 and seven smp_clk
cycles from RX in to RX out (section 7).

17.2 Outline
------------

The 1.1 RTL synthesized at 0.941176 ns gives 8,590.3 um2 of cells,
counted as scan flip-flops, and the 13 macros take 4,374.0 um2, so 60%
needs 21,607 um2 of core. With the height on the 0.27 um rows, cores of
384 to 386 rows fall in the window of 59.5% to 60.5%. The middle one is
used. The outline's figures are listed in the following table.

=====================  ==================  ==========================
Figure                 Value               Limit
=====================  ==================  ==========================
Rows                   385                 384 to 386
Core                   207.90 x 103.95 um  twice as wide as high
Utilization            59.99%              59.5% to 60.5%
Die                    212.22 x 108.27 um  22,780 to 23,170 um2
Die area               22,977 um2          12.3% less than 1.1's
Margin                 2.16 um             every side
=====================  ==================  ==========================

The core loses 7% of its width and height against release 1.1, while the
macros keep their area and the blocked gaps and pin keep-outs keep their
widths. The area that can hold cells falls by about 18%, and the placed
density there rises from about 47% to about 58%.

17.3 Macro columns
------------------

Four stacked response banks, with their gaps, take 92.88 um of the
103.95 um core and leave 11.07 um, which is under the 14 um channel rule
of section 8.2. That gap would be blocked and the column would become a
wall the full height of the core, with no cells and no buffers on any
west-east net. No column therefore holds more than three of the 21.6 um
macros. The order of 1.0 is kept: the sample column by the west pins, the
capture macros, the solver between the response banks, and the spectrum
banks beside the MAC lanes in the east. The columns are listed in the
following table (die coordinates).

==================  ==================  ===========  ===============================================
x (um)              y (um)              Orientation  Contents
==================  ==================  ===========  ===============================================
39.30 to 47.66      19.44 to 88.80      MY           u_cap_rx0, u_cap_rx1, pins east
67.94 to 76.30      19.44 to 88.80      R0           u_cap_tx0, u_cap_tx1, pins west, across a
                                                     20.3 um channel
79.57 to 96.29      2.16 to 71.28       MY           u_resp0 to u_resp2 from the south edge, pins
                                                     east, with a 34.8 um channel above them
105.20 to 121.92    84.24 to 105.84     MY           u_resp6, flush with the north edge, pins east,
                                                     across a 20.3 um channel from the east
                                                     response column
142.20 to 158.92    36.72 to 105.84     R0           u_resp3 to u_resp5, flush with the north edge,
                                                     pins west
161.94 to 178.66    43.20 to 88.56      MY           u_spec_power, u_spec_cross, back to back with
                                                     the east response column, centered on the row
                                                     of VDD bumps, pins east
==================  ==================  ===========  ===============================================

The seventh bank stands alone. Every bank shares its address and write
data with the other six and sends its words to the bank feed register,
which lies between the response columns. In a first floorplan the
seventh bank stood under the spectrum banks, facing east, and those buses
crossed both east columns. Global routing found its tightest place there,
and 6.0% of the die asked for more than detailed routing can fill. Facing
the east response column from the west, the bank takes its buses from the
solver's side, and the figure fell to 3.9% (section 17.6).

The east response column stands flush with the north edge and the
spectrum column on the row of VDD bumps, so that a channel at least
34.6 um high runs under both. It carries the output wires of the sample
path to the east pins and the APB bridge beside the south pins. Every channel that
holds cells is at least 14 um wide, and the narrower gaps are blocked, as
in 1.0.

17.4 Sample path
----------------

Every stage of the sample path has one smp_clk period, 2,034.5 ps, and
the last has 1,134.5 ps inside the block after the DFE's 0.90 ns output
budget. A buffered wire across the whole die takes about 500 ps at SS, so
no stage needs a fixed place to meet its budget, and S5 and S6 are not
fenced. The placer keeps them near the canceller, S7 with them, and the
output wires cross the die to the east pins in the last stage. On the
parasitics of the derivative's sign-off at SS, the worst path into S5
has 1,732.8 ps of slack, into S6 705.0 ps and into S7 1,756.3 ps, and
the worst from S7 to the canc_iq pins 527.4 ps, with 521 ps from S7's
clock pin to the port. The following table gives where each stage's
registers lie in the final layout (10th to 90th percentile in x, median
y), from stage 7_eco of the derivative.

=====  =================  ==========  =========================
Stage  x (um)             y (um)      Release 1.1, x (um)
=====  =================  ==========  =========================
S4     32.0 to 36.7       46.3        34.3 to 39.5
S5     34.2 to 60.3       37.4        54.2 to 103.2
S6     36.7 to 63.8       33.9        59.9 to 109.8
S7     51.4 to 75.0       28.2        65.2 to 112.0
=====  =================  ==========  =========================

17.5 Bumps and drop
-------------------

The bump lattices are centered on the die, as in section 11, so on the
smaller die they move. The first VDD bump stands at x = 18.61 um and
y = 16.64 um, 7.29 um west and 3.64 um south of 1.1's, and eight bumps
of each rail still fall over the block, in the places listed in the
following table.

=====  ======================================  ==================
Rail   x (um)                                  y (um)
=====  ======================================  ==================
VDD    18.61, 68.61, 118.61, 168.61            16.64, 66.64
VSS    43.61, 93.61, 143.61, 193.61            41.64, 91.64
=====  ======================================  ==================

The M9 and M8 mesh follows the lattice, so the straps move by half a pitch
against 1.1's and the sign-off's power sources of 1.1, copied, would feed
each rail on the other's straps. The derivative's sources are written by
``scripts/power_sources.py`` from the bump sites of its own grid stage,
and the floorplan check holds each of them against a supply pin of its
rail. The spectrum column stands under the VDD bumps at x = 168.61 um,
the east response column under the VSS bumps at x = 143.61 um, and the
capture's east column under the VDD bumps at x = 68.61 um.

17.6 Closure against release 1.1
--------------------------------

Each floorplan was judged at global routing by the share of the die where
the router asks for more than detailed routing can fill (``make
c60-overflow STAGE=5_cts``), with the layout picture, and after the first
detailed routing pass by its markers, both against release 1.1 at the
same stage. Global routing stops on overflow, so a zero overflow alone
says little. The first floorplan asked too much over 6.0% of the die,
against 4.0% for 1.1, and was not routed. The second, with the seventh
bank alone, asked too much over 3.9%, left 6,974 markers after the first
detailed pass against 7,636 for 1.1, and routed with none left.

Denser placement shortens the data wires, and the shorter block gives a
shallower tree. The tree stage adds delay buffers at each root until the
mean insertion at SS nears 350 ps: one on core_clk and four on smp_clk
here, against two and four in 1.0, and the clock trees draw 4.28 mW at
TT against 4.14 mW. At FF three macro clock pins then came only 15 to 18 ps
before their flip-flops, under the 20 ps of section 9. The derivative's
last stage, 8_clock, moves the feed of each macro clock pin that comes
within 25 ps of its flip-flops at FF one tree level up, and routes the
two nets of each move again. Six feeds moved, no cell moved, and the
worst setup and hold were unchanged.

The figures of the final layout against release 1.1 are listed in the
following table. The derivative's come from its sign-off run and own
checks on stage 8_clock at commit 592e4e4, which the clean whole run of
commit 97cd580 repeated to the last digit, and 1.1's from the clean run
of commit cb653a4. The clock figures of both are the project's clock
report on each sign-off run's parasitics.

=======================================  ========================  ========================
Figure                                   Release 1.1               C60 derivative
=======================================  ========================  ========================
Die area                                 26,209 um2                22,977 um2
Placed utilization                       53.9%                     62.3%
Placed cells                             56,437                    57,956
Wire length                              414,963 um                415,198 um
Setup, func, SS / TT / FF                +28.1 / +253.9 / +306.7   +36.6 / +236.8 / +294.6
                                         ps                        ps
Hold, both modes, SS / TT / FF           +27.8 / +12.1 / +9.8 ps   +29.2 / +16.0 / +11.4 ps
Insertion at SS, core_clk / smp_clk      358.8 / 356.8 ps          344.3 / 364.0 ps
Skew, worst domain and corner            36.8 ps                   34.2 ps
Root delay buffers, core_clk / smp_clk   2 / 4                     1 / 4
Clock tree power at TT                   4.14 mW                   4.28 mW
Macro clock pins early at FF             28.7 to 48.7 ps           22.0 to 44.7 ps
Hold cells                               0.96% of cell area        1.20%
SLVT share                               6.4%                      5.0%
Static drop, VDD / VSS                   1.05% / 1.44%             1.53% / 1.28%
Power on the workload at TT              114.4 mW                  114.6 mW
=======================================  ========================  ========================

The VDD drop is highest at u_resp5, at the top of the east response
column, which stands flush with the north edge 28 um north of the VDD
bump row at y = 66.64 um. The figures that rest on the macros' typical
views (macro timing, the macro clock window, the macro power and the
drop) are estimates, as for the releases.

17.7 Files and sign-off
-----------------------

The derivative has its own make include (``c60.mk``), setup
(``flow/c60_setup.tcl``), floorplan (``flow/c60_floorplan.tcl``) and last
stage (``flow/c60_clock_eco.tcl``). Every stage reads the shared setup and
then the derivative's, which the environment names (FLOW_BLOCK_SETUP), so
the released layouts keep every input. With the derivative's files in
place, 1.0, 1.1 and the grade rebuilt byte for byte as signed off (DEF
fe8aa83d..., 80a1651c... and 38f07166...).

The sign-off configuration ``signoff/thirsk_sic_c60.toml`` includes the
derivative's locked limits, which are those of 1.0 with the die goal of
section 17.2. It names the 1.1 design description and bench, the
derivative's netlist and final stage, and its own power sources, and its
frozen table keeps the ports and the pin order of release 1.1's final
layout. The pin order and the drop per rail are the sign-off's checks.
The project's own checks on the derivative are the utilization window,
channels and bump rule, insertion, skew, macro offsets, hold cells by
cause and corner, the SLVT share and the scan flush of its final netlist,
each with a bad case that must fail. ``make signoff`` signs off the four
configurations one after another, the derivative last.

18 Release 1.2
==============

Release 1.2 is release 1.1 with islands of spare gates in the free sites
of its layout. Its function, RTL, netlist and ID (0x53494302) are those
of 1.1. A block that has gone to masks takes its late fixes in metal, by
connecting spare cells that stand in its base layers, and 1.2 is the base
of every such revision. It is signed off as thirsk_sic_sp.

18.1 Island contents
--------------------

An island holds gates only, from the sizes that synthesis may use, in
RVT like the bulk of the design. Each mix holds the gates listed in the
following table, 16 gates and 1.76 um2, and each island has one
TIELOx1 cell that holds every spare input low. Outputs are left open.

================  =====  ======================================================
Cell              Count  Use in a fix
================  =====  ======================================================
NAND2x1, NOR2x1   2, 2   Decodes and enables
INVx1, INVx2      1, 1   Polarity, a second drive
BUFx2             2      Hold delay, a split load
NAND3x1, NOR3x1   1, 1   Three-input decodes
AOI21x1, OAI21x1  1, 1   A term gated into a next state
AOI22x1, OAI22x1  1, 1   A two-way mux of next states
XOR2x2            1      Compares and parity
BUFx4f            1      A long or heavy net
================  =====  ======================================================

No spare flip-flop is placed. Every flip-flop of the design must be a scan
flip-flop on a chain, and a flip-flop taken into use later would add a
clock-tree sink, which a metal revision cannot. A fix that needs a new
register is a change of the base layers, as release 1.1 was.

At the core_clk groups each island adds six SLVT gates (NAND2x1 twice,
NOR2x1, INVx1, AOI21x1 and BUFx2). In the first try of the 1.1 ECO the
ID gate of bit 1 stood between two read-data flip-flops 40 um apart, and
setup at SS through it was -83.9 ps. It closed only as an SLVT gate at
its own flip-flop, at +46.6 ps against +28.1 ps for the whole block (the
run record of the 1.1 ECO).

18.2 Grid and groups
--------------------

The grid divides the core (222.48 um by 111.24 um) into 9 by 4 squares
of 24.72 um by 27.81 um. Each square gets one island of one mix at the
free point nearest its centre, away from the macros with their halo and
from the blocked gaps. A square of which less than a fifth is free is
skipped, which leaves five squares of the macro columns without an
island and 31 grid islands.

Groups stand beside the control flip-flops of each domain. The control
flip-flops are listed in the following table. They are covered greedily:
each group stands at the centre of the uncovered flip-flops within a
radius of the one that covers most. The radius (7 um at core_clk, 9 um
at the other clocks) leaves room for the island to spread when it is
legalized. A group that serves eight flip-flops or more has three mixes,
a smaller one two, and the APB group three.

=========  ================================================================  ======  ======  =====
Domain     Control flip-flops                                                Radius  Groups  Gates
=========  ================================================================  ======  ======  =====
core_clk   u_regs bus_read_data, bus_ack, bus_error, request_valid,          7 um    10      444
           request_write, request_word, state; u_solver state, phase,
           pass_cycle, pass, pass_last, bin_cycle, tap_cycle, full_passes,
           done (96 flip-flops)
smp_clk    u_capture armed, running, finished, done_flip, cap_done_toggle,   9 um    3       128
           sample_count, write_address, settle, since_strobe,
           request_toggle_seen; u_tap_out announce, slot, tap_strobe,
           update_pending, update_toggle_seen (59 flip-flops)
apb_clk    u_bridge state, ready, apb_pslverr, request_toggle (7             9 um    1       48
           flip-flops)
=========  ================================================================  ======  ======  =====

The read-data flip-flops lie in two clusters, east of the response column
at x = 101 to 111 um and between the capture columns at x = 59 to 67 um,
with four outliers, so they take six of the ten core_clk groups. The APB
group stands beside the bridge's state flip-flops, 3 um from the south
edge. Its 48 gates are more than twice the 20 or so that a decode of the
read-only word addresses takes.

The spare area is sized to lie between 1% and 2% of the standard-cell
area. The resulting figures are listed in the following table, from the
project's spare check (``scripts/check_spares.py``) on stage 9_spare.

=========================================  ======================================
Figure                                     Value
=========================================  ======================================
Islands                                    45 (31 grid, 10 core_clk, 3 smp_clk,
                                           1 apb_clk)
Spare gates and tie cells                  1,116 and 45
Spare area                                 120.47 um2, 1.35% of 8,955.90 um2
SLVT gates                                 60, all in core_clk groups
Worst flip-flop to its nearest spare       20.69 um (limit 30 um)
Worst core_clk control flip-flop           6.05 um to a core_clk group (limit 10 um)
Worst smp_clk control flip-flop            3.53 um to an smp_clk group (limit 15 um)
Worst APB control flip-flop                0.63 um to the APB group (limit 15 um)
=========================================  ======================================

Distances are taken between cell centres. The check fails a layout whose
spare area leaves the window, a flip-flop over 30 um from every spare
gate, a core_clk control flip-flop over 10 um from a core_clk group, a
core_clk group with fewer than two SLVT gates, an APB group of fewer than
40 gates, a spare that is not a gate, and a spare input off its tie net.

18.3 Insertion
--------------

The stage (``flow/spares.tcl``, stage 9_spare) locks every 1.1 cell,
takes the fill out, places each island's cells at its point and
legalizes them into free sites, fills the rows again and routes the
tie nets. Only the tie nets are new. No data or clock net is touched, so
1.1's timing changes only by the coupling of the new wires. The router
may move a neighbour's wire to make room for a tie net.

The insertion took 21 s. The sign-off of stage 9_spare (development
build, the recorded run at commit 03a1e34) found no start cell moved or
removed, 1,161 cells added and 58 nets routed anew, of
which 45 are the tie nets and 13 neighbours that the router moved. Every
worst path of every mode, corner and check is the path of release 1.1,
with its slack within 1.2 ps. The figures are listed in the following
table, for 1.2 from its sign-off run and the project's own checks on
that run's parasitics, and for 1.1 from the 1.1 sign-off run and own
checks of the clean run of commit 97cd580.

=======================================  =====================  =====================
Figure                                   Release 1.1            Release 1.2
=======================================  =====================  =====================
Placed cells                             56,437                 57,598
Cell area                                8,955.9 um2            9,076.4 um2
Wire length                              414,963 um             415,595 um
Setup, func, SS / TT / FF                +28.1 / +253.9 /       +28.1 / +253.5 /
                                         +306.7 ps              +305.6 ps
Setup, shift, SS / TT / FF               +4,430.7 / +4,536.1 /  +4,430.9 / +4,536.1 /
                                         +4,592.8 ps            +4,592.9 ps
Hold, both modes, SS / TT / FF           +27.8 / +12.1 /        +27.8 / +12.1 /
                                         +9.8 ps                +9.8 ps
Insertion at SS, core_clk / smp_clk      358.8 / 356.8 ps       358.8 / 356.8 ps
Skew, worst domain and corner            36.8 ps                36.8 ps
Macro clock pins early at FF             28.7 to 48.7 ps        28.7 to 48.7 ps
Hold cells                               0.96% of cell area     0.95%
SLVT share                               6.4%                   6.3%
Static drop, VDD / VSS                   1.05% / 1.44%          1.05% / 1.44%
Power on the workload at TT              114.39 mW              114.39 mW
=======================================  =====================  =====================

The hold cells and the SLVT share are the same cells over a larger total,
since the spares count in it.

18.4 What a metal fix can do
----------------------------

A later revision can build combinational logic from the spares in reach,
add delay on a path with spare buffers, gate or invert an existing
signal, and change a constant (the ID), all in wires and vias. It cannot
add a register, change a flip-flop's clock, add a clock-tree sink, or
change a macro. The spares of one island reach the flip-flops within
about 30 um. A core_clk fix that must close at SS needs the SLVT gates of
the group beside its flip-flops.

19 Release 1.3
==============

Release 1.3 is the first metal revision on release 1.2. A write to a
read-only register completes with apb_pslverr and no effect, as a write
to an unmapped address already does (interface specification, section
4.4), and the ID reads 0x53494303. The change is made in wires and vias
on the 1.2 database, with no cell added, moved, resized or removed, and
is signed off as thirsk_sic_eco2.

19.1 Read-only decode
---------------------

The bridge's refusal of 1.1 widens from a non-secure write to a write
that is non-secure or goes to a read-only word, decoded from
apb_paddr[11:2] in the phases where apb_pprot[1] is read. As in 1.1, a
refused write launches nothing to the core, is not staged and completes
with the timing of the other refused accesses.

The 36 read-only words are refused with the unmapped words among and
above them, which already complete with an error. With word = 
apb_paddr[11:2], the refused words are 0x000 to 0x00F other than the
writable 0x002 to 0x008, 0x040 to 0x0FF, and 0x200 up, 713 of the 1,024
words:

``read_only = w[9] | ~w[8] & (w[7] | w[6]) | (w[9:4] == 0) & (~w[3] & ~w[2] & ~w[1] | w[3] & (w[2] | w[1] | w[0]))``

The refusal term becomes apb_pwrite & (apb_pprot[1] | read_only). In the
1.1 layout two gates read apb_pprot[1] from its port buffer, the
secure-write NAND2 (eco1_secure_write) and the staging NAND3
(eco1_stage_allowed). The ECO moves both B pins from apb_pprot[1] to the
output of the decode, which ORs apb_pprot[1] in. The decode takes 13
gates of the APB group, which are listed in the following table. Their
inputs are the outputs of the apb_paddr port buffers.

=============  ========  ===============  ==================================================
Spare          Cell      Output net       Function
=============  ========  ===============  ==================================================
spare_apb1_19  NOR2x1    eco2_w76_zero    ~(w[7] | w[6])
spare_apb1_02  NOR2x1    eco2_w040_0ff    ~w[8] & (w[7] | w[6]), words 0x040 to 0x0FF
spare_apb1_35  NOR2x1    eco2_w98_zero    ~(w[9] | w[8])
spare_apb1_34  NOR2x1    eco2_w54_zero    ~(w[5] | w[4])
spare_apb1_08  NAND3x1   eco2_w00x_not    not words 0x000 to 0x00F
spare_apb1_04  INVx1     eco2_w00x        words 0x000 to 0x00F
spare_apb1_09  NOR3x1    eco2_w31_zero    ~w[3] & ~w[2] & ~w[1]
spare_apb1_41  NOR3x1    eco2_w20_zero    ~(w[2] | w[1] | w[0])
spare_apb1_36  INVx1     eco2_w3_not      ~w[3]
spare_apb1_18  NOR2x1    eco2_w009_00f    w[3] & (w[2] | w[1] | w[0])
spare_apb1_11  OAI21x1   eco2_wlow_not    not a read-only word of 0x000 to 0x00F
spare_apb1_25  NOR3x1    eco2_other_not   ~(apb_pprot[1] | w[9] | words 0x040 to 0x0FF)
spare_apb1_01  NAND2x1   eco2_blocked     apb_pprot[1] | read_only
=============  ========  ===============  ==================================================

19.2 ID
-------

The netlist of 1.2 was read before the script was written. The D pin of
u_core.u_regs.bus_read_data[0] is on net eco1_bit0_next, whose only
driver is the 1.1 gate eco1_id_bit0 (AND2x2, SLVT). Its A pin is on net
_056683_, the next state of bit 0 from 1.0's read-data mux, and its B
pin on eco1_not_id, the inverse of the ID select. The ECO checks these
connections by name and moves the D pin back to _056683_. Bit 0 of an ID
read is then 1 again, as in 1.0, while the 1.1 OR gate keeps bit 1 set,
so the ID reads 0x53494303. The AND gate stays in place with its output
open.

19.3 ECO
--------

The ECO (``flow/eco2.tcl``, stage 10_eco2) finds each object by name and
connection, connects the spare pins, cuts their tie connections and
routes again only the nets it touched, with no placement, fill, buffer or
diode step. It records every cell's master, place and orientation, fill
included, before the change and fails if any differs after it.

The ECO ran in under a minute. It used 13 spares of the APB group, and its routing
left no router marker on its first pass. The sign-off of stage 10_eco2
found no cell added, moved, removed or resized and the base layers equal
to 9_spare's (development build, the recorded run at commit 4ee5fdf).
It routed 27 nets anew: the 13 new nets, the ten
apb_paddr buffer outputs, apb_pprot[1]'s buffer output, the APB group's
tie net and the two nets of read-data bit 0, and no neighbour.
Equivalence with the 1.3 netlist proved all 10,979 registers' next
states, all 188 outputs and all 1,250 macro inputs.

The new paths were timed on the sign-off run's parasitics
(``scripts/eco_paths.tcl``). Their figures are listed in the following
table. Hold through the decode is smallest at FF, at +88.4 ps, far above
the block's +9.8 ps, so no spare buffer was needed for hold. Every worst
path of every mode, corner and check is the path of release 1.2.

=================================  ===========  ===========  ===========
Path                               SS           TT           FF
=================================  ===========  ===========  ===========
Setup through the decode           +3,977.4 ps  +4,178.7 ps  +4,285.7 ps
Hold through the decode            +190.0 ps    +123.8 ps    +88.4 ps
Setup at bus_read_data[0]          +111.2 ps    +358.6 ps    +496.0 ps
Hold at bus_read_data[0]           +147.0 ps    +94.9 ps     +64.4 ps
=================================  ===========  ===========  ===========

The block figures of 1.3 are those of 1.2 within 1.1 ps of slack, as
listed in the following table.

=======================================  =====================  =====================
Figure                                   Release 1.2            Release 1.3
=======================================  =====================  =====================
Setup, func, SS / TT / FF                +28.1 / +253.5 /       +28.1 / +253.5 /
                                         +305.6 ps              +305.6 ps
Setup, shift, SS / TT / FF               +4,430.9 / +4,536.1 /  +4,430.9 / +4,536.2 /
                                         +4,592.9 ps            +4,592.9 ps
Hold, both modes, SS / TT / FF           +27.8 / +12.1 /        +27.8 / +12.1 /
                                         +9.8 ps                +9.8 ps
Insertion at SS, core_clk / smp_clk      358.8 / 356.8 ps       358.8 / 356.8 ps
Skew, worst domain and corner            36.8 ps                36.8 ps
Macro clock pins early at FF             28.7 to 48.7 ps        28.7 to 48.7 ps
Hold cells                               0.95%                  0.95%
SLVT share                               6.3%                   6.3%
Static drop, VDD / VSS                   1.05% / 1.44%          1.05% / 1.44%
Power on the workload at TT              114.39 mW              114.39 mW
Wire length                              415,595 um             415,680 um
=======================================  =====================  =====================

19.4 Mask list
--------------

The hand-off of 1.3 lists the layers whose shapes differ between its GDS
and the released 1.2 GDS, from a layer-by-layer comparison of the
flattened layouts (``scripts/mask_list.py``). Only metal and via layers
from V1 up may differ. The comparison fails a 1.2 GDS with one cell moved
by a site, on its base layers.

The mask list of 10_eco2 against 9_spare of the same build is given in
the following table. Only V1 and M2 to M6 differ, no base layer and not
M1, and the labels of every layer are equal. The hand-off's list
compares the 1.3 GDS with the released 1.2 GDS in the same way.

==========  ==============  =============  ==============  ================
Layer       Layer/datatype  Only in 1.2    Only in 1.3     Difference (um2)
==========  ==============  =============  ==============  ================
M2          20/0            100            207             0.669
V1          21/0            51             63              0.037
V2          25/0            50             90              0.045
M3          30/0            81             181             0.866
V3          35/0            2              28              0.013
M4          40/0            8              47              1.924
V4          45/0            4              2               0.003
M5          50/0            11             8               0.066
V5          55/0            2              2               0.003
M6          60/0            3              3               2.915
==========  ==============  =============  ==============  ================

Shapes are counted as drawn, so a wire that was split or joined counts
in both columns. A moved cell shows on the fin, active, local
interconnect, implant and well layers, which the bad case checks.

19.5 Files and sign-off
-----------------------

Both releases have their own stage scripts, make includes (``sp.mk`` and
``eco2.mk``) and sign-off configurations. The RTL and bench of 1.3 are
the 1.1 copy with a second RTL patch (``eco/rtl_eco2.patch``) and a
second bench patch (``eco/tb_eco2.patch``), applied to a copy of their
own, and its netlist is that copy synthesized with the 1.0 script. The
bench's protect run goes on with the read-only sequence, so the sign-off
runs stay twelve.

The configurations include the locked limits of 1.0. The frozen table of
1.2 keeps ports, pins, pin order, outline, clock tree and placement
against 8_eco1, with no cell moved or removed. That of 1.3 keeps ports,
pins, pin order, outline, clock tree and the base layers against
9_spare, with no cell added, moved, removed or resized. Equivalence of
1.2 is against the 1.1 netlist and of 1.3 against the 1.3 netlist. The
project's own checks of both are those of the derivative, and the spare
check, each with a bad case that must fail.

Once 1.2 is released, its final DEF is held byte for byte with the
other released layouts, with its hash in the release record, so that a
change to a shared input that would move a spare cell is caught before
1.3 is compared with it.

20 Release 1.4
==============

Release 1.4 is release 1.3 with the crossings mended: no reset changes a
word, its valid bit or its toggle while the receiver can still take the
word (section 5.3). Its function, ID and register map are those of 1.3.
The RTL is the 1.3 RTL with a third patch, and the bench is 1.3's. It is
laid out anew by the 1.0 stage scripts in the slot of releases 1.0 to
1.3, with spare islands as in 1.2, and signed off as thirsk_sic_cdc under
the locked limits.

20.1 Reset of the crossing words
--------------------------------

The words whose receiver is in reset while they are cleared take the
receiver's reset status, synchronized into the sender's domain: the
acknowledge word the APB domain's, the capture-done word the core
domain's. The capture request and update words cannot wait for the
sample domain's reset, because the update word is SOL_CODE and SOL_COEF,
which a core reset must return to their reset values. A separate copy of
the 241 bits would add 87.8 um2 of scan flip-flops, more than the 82 um2
left in the utilization window. These two words therefore take the core
reset late: sic_core asserts word_reset once the core reset has been
asserted for seven cycles, so the words change 7.5 ns after the reset at
the earliest. The sample side sees the core reset status after at most
0.941 ns and two smp_clk cycles, 5.1 ns, and takes nothing after that.
Every core reset reaches word_reset, because it lasts at least 64 ns.

20.2 Layout and sign-off
------------------------

The floorplan takes the die and every pin from the 1.0 layout (7_eco),
which 1.1 to 1.3 kept, so the 1.4 layout needs none of their ECO
scripts. On the new layout's 7_eco the write clock of u_cap_tx0 came
18.1 ps before its flip-flops at FF, under the 20 ps window, so stage
8_clock runs the derivative's macro clock stage (section 17.6), which
moves the feed of each macro clock pin less than 25 ps early one tree
level up. The spare stage runs on 8_clock and is saved as 9_spare. The
[frozen] table keeps ports, pins, pin order and outline against the 1.0
layout. The targets are those of release 1.3 (section 19), and
the crossing benches are added to the project's own checks: they must
pass on the 1.4 RTL and fail on the 1.3 RTL.
