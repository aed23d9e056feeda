..
   ------------------------------------------------------------------
   interface.rst  Ports, registers and visible behaviour
   ------------------------------------------------------------------

===================================
Thirsk-SIC interface specification
===================================

1 Overview
==========

Thirsk-SIC receives the RX and TX-reference sample streams of one antenna
pair from the converter interface, subtracts a six-tap complex FIR of the
TX reference from RX, and passes the cancelled stream to the DFE. On
command it captures snapshots of both streams, measures their
cross-spectrum, and solves for the eight RF canceller taps and the six
digital FIR taps. The RF taps leave as attenuation and phase codes on the
tap-code port, and the digital taps return to the FIR.

This document gives everything that can be seen at the ports and in the
registers. It covers releases 1.0 and 1.1, which differ only in the write
protection of section 4.3 and the ID value. A rule without a release
applies to both. The G12 grade is the function of release 1.1 at a
1.2 GHz core_clk, and every rule of 1.1 applies to it, with the times of
section 9 where they depend on core_clk. The algorithm and its arithmetic
are defined in the Thirsk-SIC design specification, section 4, and are
not repeated here.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table. Every port except the APB
group, the scan group and the clock and reset pins is timed on smp_clk.

=================  =====  =====  =====  ========  ==================================================
Port               Dir    Width  Side   Clock     Function
=================  =====  =====  =====  ========  ==================================================
core_clk           in     1      north  --        Core clock, 1.0625 GHz, 1.2 GHz in the G12 grade
core_rst_n         in     1      north  --        Core domain reset, active low
smp_clk            in     1      west   --        Sample clock, 491.52 MHz
smp_rst_n          in     1      west   --        Sample domain reset, active low
apb_clk            in     1      south  --        APB clock, 125 MHz
apb_rst_n          in     1      south  --        APB domain reset, active low
rx_iq              in     32     west   smp_clk   RX sample, I in 31:16, Q in 15:0
rx_valid           in     1      west   smp_clk   RX sample valid
txref_iq           in     32     west   smp_clk   TX reference sample, same format
txref_valid        in     1      west   smp_clk   TX reference sample valid
slot_sync          in     1      west   smp_clk   Slot boundary, one cycle high
tap_code           out    120    west   smp_clk   RF tap codes, tap t in bits 15t+14 to 15t
tap_strobe         out    1      west   smp_clk   Tap codes applied, one cycle high
canc_iq            out    32     east   smp_clk   Cancelled RX sample, same format as rx_iq
canc_valid         out    1      east   smp_clk   Cancelled sample valid
apb_paddr          in     12     south  apb_clk   APB4 address (byte address)
apb_psel           in     1      south  apb_clk   APB4 select
apb_penable        in     1      south  apb_clk   APB4 enable
apb_pwrite         in     1      south  apb_clk   APB4 direction, 1 for a write
apb_pwdata         in     32     south  apb_clk   APB4 write data
apb_pstrb          in     4      south  apb_clk   APB4 byte strobes
apb_pprot          in     3      south  apb_clk   APB4 protection, bit 1 read in release 1.1
apb_prdata         out    32     south  apb_clk   APB4 read data
apb_pready         out    1      south  apb_clk   APB4 ready
apb_pslverr        out    1      south  apb_clk   APB4 error
scan_en            in     1      south  tester    Scan shift enable, 0 in functional mode
scan_in            in     8      south  tester    Scan chain inputs
scan_out           out    8      south  tester    Scan chain outputs
=================  =====  =====  =====  ========  ==================================================

Samples are signed two's complement, 16 bits for I and 16 bits for Q,
with full scale at 1.0 (a value v stands for v/32768).

Each tap code is 15 bits: a 7-bit attenuation code in bits 14:8 and an
8-bit phase code in bits 7:0. Attenuation code a stands for a·0.25 dB
(0 to 31.75 dB), and phase code p stands for p·1.40625 degrees. The reset
code of every tap is attenuation 127 and phase 0 (0x7F00).

The scan ports carry no function in the RTL. scan_out is tied low until
the chains are stitched during layout. In functional mode scan_en must be
held low.

2.2 Port timing
---------------

The budgets at the ports are listed in the following table. Delays are
counted from the mean arrival of the port's clock at its registers.

==========================  ======  ================  =================
Ports                       Mode    Input delay (ns)  Output delay (ns)
==========================  ======  ================  =================
rx_*, txref_*, slot_sync    func    0.10 to 0.80
tap_*                       func                      0.00 to 0.90
canc_*                      func                      -0.05 to 0.90
apb_*                       func    0.0 to 3.2        0.0 to 3.2
every port                  shift   0.0 to 4.0        0.0 to 4.0
==========================  ======  ================  =================

Every input is driven by a BUFx2_ASAP7_75t_R and every output carries
8 fF. The DFE captures canc_iq with 50 ps of hold.

3 Sample path
=============

3.1 Cancellation
----------------

Every smp_clk cycle, the RX sample and the TX reference sample at the
ports are registered. The TX delay line holds the six most recent TX
reference samples that arrived with txref_valid high. It is cleared by
the sample-domain reset.

A sample on rx_iq in the cycle that ends with edge n leaves on canc_iq
from edge n+6, so that the DFE captures it at edge n+7. canc_valid is
rx_valid delayed in the same way. The latency is exactly seven smp_clk
cycles for every sample, valid or not, and canc_iq is computed in every
cycle whatever rx_valid is.

The output sample is

    canc = sat16(rx - sat16(rnd(sum over k of c(k)·d(k), 9)))

for I and Q separately, where d(0) to d(5) are the TX delay line after
edge n (d(0) is the newest), c(k) are the active coefficients, the
product is complex, and rnd and sat16 are defined in the design
specification, section 4.1. The TX delay line used for the sample of edge
n already holds the TX reference sample of edge n when txref_valid was
high at that edge.

Each coefficient is 10-bit signed I and 10-bit signed Q with 9 fraction
bits. The active coefficients are all zero after a sample-domain reset.

3.2 Tap codes and coefficient updates
-------------------------------------

New tap codes and coefficients arrive from the core as one update and are
held in shadow registers. The update is applied at the first slot_sync
after it has arrived, unless a capture is in progress (from its start
cycle up to and including the cycle of its last sample), in which case it
waits for the first slot_sync after that cycle. If slot_sync is
high at edge n and an update is applied, then

- tap_code shows the new codes from edge n+1,
- tap_strobe is high for exactly one cycle, from edge n+1 to edge n+2,
- the RX sample of edge n+1 is the first one cancelled with the new
  coefficients. The sample of edge n still uses the old ones.

A second update that arrives before the first is applied replaces it.
tap_code changes only together with a tap_strobe, except at a
sample-domain reset.

After a sample-domain reset, tap_code shows the reset codes with no
strobe. One update with the reset codes and zero coefficients is then
pending, so that the first slot_sync after the reset issues a tap_strobe
with the reset codes. The front-end control master therefore always holds
the codes that tap_code shows once that strobe has been seen. A
core-domain reset drops a pending update from the core. If no tap_strobe
has been issued since the last sample-domain reset, the update with the
reset codes is made pending again instead.

3.3 Captures
------------

A capture writes 512 RX samples and 512 TX reference samples into the
capture memories. It starts at the first slot_sync (the start cycle) at
which

- no update is pending, and
- the last tap_strobe lies far enough back: if tap_strobe was last high
  from edge m to edge m+1, a capture can start at a slot_sync sampled at
  edge m+1+CAP_SETTLE or later.

RX sample k (k = 0 to 511) of the snapshot is the rx_iq value of the k-th
cycle, counted from the start cycle and including it, in which rx_valid
is high. TX sample k is the TX delay line's newest entry d(0) in that
same cycle. The capture record returned with the snapshot holds the tap
codes and coefficients that were active during it. Updates are held
while a capture is in progress, so the record is exact.

4 APB interface
===============

4.1 Transfers
-------------

The APB4 slave inserts wait states until the core domain has executed the
access. apb_pready is low in the first cycle of every access phase. A
transfer completes in the cycle in which apb_pready is high, and
apb_pslverr is valid in that cycle only. apb_prdata is valid in that
cycle for a read and is zero for a write. Address bits 1:0 are ignored.
In release 1.0 apb_pprot is ignored. Release 1.1 reads apb_pprot[1] as
section 4.3 gives and ignores apb_pprot[0] and apb_pprot[2]. The block acts only on transfers with apb_psel high
in both phases, so a setup phase whose apb_psel falls before the access
phase has no effect, whatever apb_penable does. apb_pstrb and apb_pwdata
are ignored during a read.

While the APB domain is in reset, apb_pready is low, so no transfer
completes. An access whose access phase begins in a core reset completes
with apb_pslverr high and no effect, and a read returns zero. Section 7.2
gives the window of a core reset and the accesses at its edges.

Register writes honour apb_pstrb byte by byte. Writes to the bank window
must have all four strobes set.

4.2 Error responses
-------------------

An access completes with apb_pslverr high, and has no effect, in each of
the following cases.

- The address is not in the register map.
- A write to CMD while the engine is busy, with other than exactly one
  command bit set, or with SOLVE set while no valid measurement is held.
- An access to WEIGHT registers or to the bank window while the engine is
  busy.
- A write to the bank window whose BANK_SEL is a capture bank, or whose
  apb_pstrb is not 1111.
- An access to the bank window with BANK_SEL above 12.
- Any access whose access phase begins inside the window of a core reset
  and before core_rst_n rises (section 7.2).
- From release 1.1, any write with apb_pprot[1] high (section 4.3).
- From release 1.3, any write to a read-only register (section 4.4).

Up to release 1.2, writes to read-only registers are ignored and complete
without an error, unless section 4.3 refuses them.

4.3 Write protection (release 1.1)
----------------------------------

Only secure masters can change the block's state. A write with
apb_pprot[1] high (a non-secure write) completes with apb_pslverr high and
has no effect, at every address, including the bank window and the W1C
bits of ERROR. Reads are not affected by apb_pprot, so a non-secure read
returns the data of section 5. apb_pprot[1] is sampled in the access
phase, as apb_psel and apb_penable are, and must be held from the setup
phase to the end of the transfer, as APB4 requires. The response to a
transfer that changes apb_pprot or apb_pwrite within it is undefined, and
may repeat the previous transfer's request, so the protection relies on
an interconnect that keeps to APB4.

A non-secure write is refused in the APB domain and never reaches the
core. It has the timing of the other refused accesses: apb_pready is low
in the first cycle of the access phase and high with apb_pslverr in the
second, once the APB domain is out of reset (section 7.2). The cases in which the rule meets the other rules are listed in
the following table.

===========================================  =====================================================
Case                                         Outcome of the non-secure write
===========================================  =====================================================
Write to CMD while the engine is busy        apb_pslverr, the running command continues
Write to the low half of a bank word         apb_pslverr, the staging register keeps its data, so
                                             a following secure write to the high half writes
                                             the earlier staged data as the low half
Write to WEIGHT or the bank window while     apb_pslverr, the engine is not disturbed
busy
Write to ERROR                               apb_pslverr, no flag is cleared
Write to a read-only register or an          apb_pslverr, as for every non-secure write
unmapped address
Write while the core domain is in reset      apb_pslverr, as for every access in a core reset
Write whose setup phase is in the first      apb_pslverr and no effect, with exactly one
cycle after any reset ends                   completion; the next secure access completes
                                             normally
===========================================  =====================================================

A non-secure read in any of these cases behaves as the same read with
apb_pprot[1] low.

4.4 Read-only registers (release 1.3)
-------------------------------------

From release 1.3 a write to a read-only register (ID, STATUS, ITER_CYCLES,
ITER_DONE, MASK0 to MASK3, SOL_CODE, SOL_COEF, REC_CODE and REC_COEF)
completes with apb_pslverr high and has no effect, whether it is secure or
not and whatever its apb_pstrb. It is refused in the APB domain with the
timing of section 4.3: apb_pready is low in the first cycle of the access
phase and high with apb_pslverr in the second. The unmapped offsets among
and above the read-only registers (0x02C, 0x138, 0x13C, 0x178 to 0x3FC,
and 0x800 up) are refused in the same way, so a write to them completes
earlier than in release 1.2. A write to any other unmapped offset still
completes with apb_pslverr after the core has decoded it.

WO, W1C and RW registers and the bank window keep their rules, and reads
are unchanged.

5 Registers
===========

5.1 Register map
----------------

The registers are listed in the following table. Addresses are byte
offsets. Reserved bits read as zero.

=============  ========================  ====  ===========  ==============================================
Offset         Name                      Type  Reset        Function
=============  ========================  ====  ===========  ==============================================
0x000          ID                        RO    see below    Block identifier and version
0x004          STATUS                    RO    see 5.2      Engine and capture state
0x008          ERROR                     W1C   0            Sticky error flags
0x00C          CMD                       WO    --           Engine commands
0x010          MEAS_CFG                  RW    0            Snapshots per measurement
0x014          CAP_SETTLE                RW    0x0040       Settle cycles after a strobe
0x018          SOLVE_CFG                 RW    0x00000208   Iterations and apply control
0x01C          MU                        RW    0x00000C0C   Update step shifts
0x020          FLOOR                     RW    0            Power floor for the bin mask
0x024          ITER_CYCLES               RO    0            Length of the last iteration
0x028          ITER_DONE                 RO    0            Iterations of the last solve, held included
0x030..0x03C   MASK0 to MASK3            RO    0            Bin mask, bin 32i+j in bit j of MASKi
0x040          BANK_SEL                  RW    0            Bank shown in the bank window
0x080..0x0EC   WEIGHT_I(k), WEIGHT_Q(k)  RW    0            Weight k at 0x080+8k (I) and 0x084+8k (Q)
0x100..0x11C   SOL_CODE(t)               RO    0x7F00       Solution tap code t at 0x100+4t
0x120..0x134   SOL_COEF(j)               RO    0            Solution coefficient j at 0x120+4j
0x140..0x15C   REC_CODE(t)               RO    0            Recorded tap code t at 0x140+4t
0x160..0x174   REC_COEF(j)               RO    0            Recorded coefficient j at 0x160+4j
0x400..0x7FC   BANK                      RW    --           Bank window, word w at 0x400+8w
=============  ========================  ====  ===========  ==============================================

ID reads 0x53494301 in release 1.0, 0x53494302 in releases 1.1 and 1.2,
and 0x53494303 in release 1.3.

ITER_CYCLES counts the core_clk cycles from the start of one iteration to
the start of the next, or to the start of the result stage for the last
one. A solve of no iterations leaves it unchanged.

5.2 STATUS
----------

STATUS shows the state of the engine. Its fields are listed in the
following table.

=====  ============  ===========================================================
Bits   Field         Function
=====  ============  ===========================================================
0      BUSY          A command is executing
3:1    STATE         0 idle, 1 measure, 2 normalize, 3 iterate or result,
                     4 apply (also the hold-off after an automatic apply)
4      MEASURED      A valid measurement is held
5      NORMALIZED    The held measurement has been normalized
6      CAPTURING     A capture has been requested and has not returned
7      SMP_RESET     The sample domain's reset (section 7.1), three core_clk
                     cycles late
=====  ============  ===========================================================

5.3 ERROR
---------

ERROR holds sticky flags. Writing 1 to a bit clears it. A flag that is set
in the same cycle as it is cleared stays set. From release 1.1 only a
secure write clears a flag.

=====  ============  ===========================================================
Bits   Field         Set when
=====  ============  ===========================================================
0      CAP_FAIL      A requested capture was lost to a sample-domain reset
1      MEAS_FAIL     A measurement failed (section 6.1)
2      SPEC_SAT      An accumulation into C(b) or P(b) saturated
=====  ============  ===========================================================

5.4 Commands
------------

CMD starts the engine. Only bits 2:0 are command bits, and the other
bits are ignored. A CMD write takes only its strobed bytes, so a write
that does not strobe byte 0 sets no command bit and is refused. Exactly
one command bit must be set. A read of CMD returns zero without an
error. The engine is busy
until the command ends, and STATUS.BUSY shows it.

=====  ============  ===========================================================
Bits   Command       Action
=====  ============  ===========================================================
0      MEASURE       Capture and accumulate MEAS_CFG.SNAPSHOTS+1 snapshots
1      SOLVE         Normalize if needed, then iterate the least-squares fit
2      APPLY         Quantize the weights and send codes and coefficients
=====  ============  ===========================================================

5.5 Configuration registers
---------------------------

The fields of the configuration registers are listed in the following
table.

===========  =====  ===============  ======================================================
Register     Bits   Field            Function
===========  =====  ===============  ======================================================
MEAS_CFG     3:0    SNAPSHOTS        Snapshots per measurement, minus one (1 to 16)
CAP_SETTLE   15:0   SETTLE           smp_clk cycles from the last tap_strobe to a capture
SOLVE_CFG    7:0    ITERATIONS       Full iterations per solve (0 to 255)
SOLVE_CFG    11:8   HOLD_ITERATIONS  Final iterations with the RF codes held (0 to 15)
SOLVE_CFG    16     AUTO_APPLY       Apply the result when a solve ends
MU           5:0    SHIFT_RF         Step shift of the RF weights, taps 0 to 7 (0 to 63)
MU           13:8   SHIFT_DIG        Step shift of the digital weights, taps 8 to 13.
                                     Software sets both shifts for the loaded responses
                                     before a SOLVE (design specification, section 4.5)
FLOOR        31:0   FLOOR            A bin with P(b) <= FLOOR is masked
BANK_SEL     3:0    BANK             Bank in the window (table in 5.7)
===========  =====  ===============  ======================================================

5.6 Weights, codes and coefficients
-----------------------------------

WEIGHT_I(k) and WEIGHT_Q(k), k = 0 to 13, hold the weight state of tap k
as 24-bit signed values with 23 fraction bits, sign-extended to 32 bits on
read. A write takes bits 23:0 and honours the byte strobes. Taps 0 to 7
are the RF taps and taps 8 to 13 the digital taps 0 to 5.

SOL_CODE(t) holds, in bits 14:0, the tap code of RF tap t that the last
SOLVE or APPLY produced. SOL_COEF(j) holds digital coefficient j of the
same result, I in bits 25:16 and Q in bits 9:0, each sign-extended to the
next field boundary (I in 31:16, Q in 15:0). REC_CODE(t) and REC_COEF(j)
hold, in the same formats, the capture record of the last measurement that
completed without error.

5.7 Bank window
---------------

The bank window shows one memory, selected by BANK_SEL, as 128 words of
64 bits. Word w occupies two registers: its bits 31:0 at 0x400+8w and its
bits 63:32 at 0x404+8w. A read returns the addressed half of the word. A
write to the low half stores the data in a staging register, and a write
to the high half writes the whole word, with the staged data as its low
half. The staging register is shared by all banks and is not cleared by
the high write, and a core reset clears it.

=======  ==============  ===========================  ==================================
BANK     Memory          Access                       Word w holds
=======  ==============  ===========================  ==================================
0 to 6   u_resp0..6      read and write               H(2m,w) in 31:0, H(2m+1,w) in 63:32
7        u_spec_cross    read and write               C(w) or T(w): I in 63:32, Q in 31:0
8        u_spec_power    read and write               P(w) in 31:0, zero in 63:32 as
                                                      written by MEASURE, as written
                                                      by APB otherwise
9, 10    u_cap_rx0, 1    read only                    RX samples 2w (31:0), 2w+1 (63:32)
11, 12   u_cap_tx0, 1    read only                    TX samples, same layout
=======  ==============  ===========================  ==================================

Bank m holds the responses of taps 2m and 2m+1. A response has I in the
upper and Q in the lower 16 bits of its half word, in the same format as a
sample. Capture banks 9 and 11 hold samples 0 to 255 and banks 10 and 12
samples 256 to 511. C(w) and T(w) are 32-bit signed for each component,
and P(w) is a 32-bit signed value that is never negative.

6 Engine commands
=================

The configuration registers can be written while a command runs. A
command reads MEAS_CFG and SOLVE_CFG when it starts. CAP_SETTLE, MU or
FLOOR written while it runs may take effect in it.

6.1 MEASURE
-----------

MEASURE clears MEASURED and NORMALIZED, then takes SNAPSHOTS+1 snapshots
one after the other. For each it requests a capture and waits for it, then
computes the DFTs and accumulates C(b) and P(b) as the design
specification, section 4.3, defines. The first snapshot replaces the old
contents of both spectrum banks. The measurement fails, sets
ERROR.MEAS_FAIL and ends without setting MEASURED if

- a capture is lost to a sample-domain reset (ERROR.CAP_FAIL is set too),
- the sample domain is seen in reset at any time during the measurement,
  or
- the tap codes of a snapshot's record differ from those of the first
  snapshot's record.

Otherwise MEASURED is set and REC_CODE and REC_COEF take the first
snapshot's record. After a failed measurement the contents of both
spectrum banks and SPEC_SAT are undefined. A measurement waits for as long as it takes for a
slot_sync to start each capture.

6.2 SOLVE
---------

SOLVE is refused with apb_pslverr unless MEASURED is set. If NORMALIZED
is clear, the solve first normalizes the spectrum (design specification,
section 4.4): it computes the bin mask and T(b), writes T(b) over C(b),
and sets NORMALIZED. A second SOLVE on the same measurement skips this
step and continues from the same T(b) and the current weights. The solve
then runs ITERATIONS full iterations and HOLD_ITERATIONS iterations with
the RF codes held (section 4.5 of the design specification), and writes
SOL_CODE, SOL_COEF, ITER_DONE and ITER_CYCLES. With AUTO_APPLY set it then
sends the result to the sample side as APPLY does, within the same
command.

6.3 APPLY
---------

APPLY quantizes the current RF weights, forms the coefficients from the
current digital weights, writes SOL_CODE and SOL_COEF, and sends both to
the sample side as one update. The command stays busy for at least 64
core_clk cycles after the update is sent, so that the sample side has
taken the update before a later command can change it.

6.4 Update latency
------------------

The update of an APPLY is timed from the apb_clk edge that samples the
first cycle of the access phase of its CMD write (edge A), at which the
request is launched. The request crosses into core_clk through three
synchronizer stages and the update crosses into smp_clk through two
(design specification, section 5.1). A stage takes a change at the first
edge of its clock after the change, so each step below ends at a fixed
edge, and because the clocks are asynchronous its time after A is a range.
Edges are counted from the first one after the event, which counts as the
first.

The steps are listed in the following table. Each time lies above its
first figure and at or below its second.

=================================  =====================================  ========================  ===============
Step                               Path                                   Edge                      After A (ns)
=================================  =====================================  ========================  ===============
Request reaches the core           Three synchronizer stages and the      core_clk 4 after A        2.82 to 3.77
                                   request register
Update sent                        Decode and the quantization pass of    core_clk 41 after that    41.41 to 42.36
                                   APPLY, of fixed length
Update pending on the sample side  Two synchronizer stages and the        smp_clk 3 after the send  45.48 to 48.46
                                   receiver's copy of the toggle
=================================  =====================================  ========================  ===============

A slot_sync sampled at an smp_clk edge up to 45.48 ns (22.35 smp_clk
cycles) after A therefore leaves the update pending, and one sampled
48.46 ns (23.82 cycles) or more after A applies it, with tap_strobe from
the next edge as section 3.2 gives. Between the two, either can occur.
The figures hold when no capture is in progress and the previous update
has been applied. They are those of a 1.0625 GHz core_clk, and section 9
gives them for the G12 grade.

The two bounds are the contract. The project's testbench checks them with
one slot_sync at the last smp_clk edge before the earliest arrival, which
must leave the update pending, and one at the first edge after the
latest, which must apply it. The applying slot_sync falls one or two
smp_clk edges after the edge at which the design's update becomes
pending, so the check resolves the late side only to the bound: an
update one core_clk edge or one synchronizer stage later than the
design's still passes it. An update one core_clk edge early fails it in
some trials, and one synchronizer stage early in most. This is a
property of the bound as specified, not of any one run.

7 Resets
========

7.1 Reset behaviour
-------------------

Each domain has its own active-low reset. A reset is asserted
asynchronously at the pin and acts synchronously inside its domain:
registers take their reset values at every edge of the domain's clock
from the third after the pin falls to the fourth after it rises, the
first edge after a pin change counted as the first. SOL_CODE and SOL_COEF
take theirs from the tenth core_clk edge after core_rst_n falls (design
specification, section 5.3). The memories keep their contents through
every reset. Every reset must be held low for at least 64 ns with all
three clocks running. The effects of a
reset of one domain alone are listed in the following table.

==========  ================================================================================
Reset       Effect
==========  ================================================================================
smp_rst_n   canc_valid is low, the TX delay line clears, and canc_iq is zero from the
            seventh smp_clk cycle of the reset on. The active
            coefficients clear to zero and tap_code returns to the reset codes without a
            strobe, and an update with the reset codes is made pending (section 3.2). A
            capture in progress is aborted. The core fails a pending capture with
            ERROR.CAP_FAIL and fails a running measurement with ERROR.MEAS_FAIL.
            Inputs sampled at an smp_clk edge in reset, the fourth after smp_rst_n rises
            included, are ignored. slot_sync has no effect there, and those RX samples
            leave on canc_iq as zero with canc_valid low.
core_rst_n  The engine, weights, registers and flags return to their reset values, and
            MEASURED clears. The sample side keeps its active coefficients and tap codes,
            drops a pending update and aborts a capture in progress. APB accesses complete
            with apb_pslverr while the core is in reset.
apb_rst_n   The APB slave returns to idle with apb_pready low. A core access in flight
            completes in the core, and its acknowledge is discarded. apb_rst_n must
            reset the APB master too, so that no transfer is held across it.
==========  ================================================================================

7.2 Accesses around resets
--------------------------

The first APB transfer after an APB reset ends, including one whose setup
phase is in the first cycle after apb_rst_n rises, completes normally,
with apb_pslverr as the register map gives, unless the core domain is in
reset. Whether a write whose access phase overlaps an APB-domain reset
takes effect in the core is free; no other access is affected by it.

A core reset is seen from the APB domain in a window from two core_clk and
three apb_clk cycles after core_rst_n falls to four core_clk and three
apb_clk cycles after it rises. A transfer whose access phase begins inside
the window and before core_rst_n rises completes with apb_pslverr high in
the second cycle of its access phase. One whose access phase begins
between the rise and the end of the window either completes with
apb_pslverr and no effect or completes normally, and one that begins after
the window completes normally. An access in flight when core_rst_n falls,
or whose access phase begins between the fall and the window, completes
normally or with apb_pslverr. A write may have taken effect either way (a
register is then reset, a memory keeps it).

8 Requests that meet
====================

The outcome where two requests meet on one resource is listed in the
following table.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
APB bank or weight access while busy       apb_pslverr, no effect; the engine is not disturbed
CMD write while busy                       apb_pslverr, the running command continues
Update and capture requested together      The update is applied first; the capture starts at
                                           a later slot_sync, CAP_SETTLE cycles after the strobe
Update arrives during a capture            Held until the capture ends, then applied at the
                                           next slot_sync. This cannot arise from the
                                           register interface, because APPLY stays busy
                                           until the update has arrived
Two updates before a slot_sync             The second replaces the first
slot_sync during a capture                 Ignored by the capture
Sample-domain reset during a capture       Capture aborted, CAP_FAIL and MEAS_FAIL
Core-domain reset during a capture         Capture aborted on the sample side, no record
Resets in any phase of a handshake         No transfer is taken twice, none is taken from a
                                           reset-flipped toggle, and a transfer is taken whole
                                           or not at all (design specification, section 5.3)
=========================================  ====================================================

9 Core clock of the G12 grade
=============================

core_clk runs at 1.0625 GHz (0.941176 ns) in releases 1.0 and 1.1 and at
1.2 GHz (0.833333 ns) in the G12 grade. smp_clk and apb_clk are the same in
both. The RTL is the same, so every count of core_clk cycles holds in
both, and only the times that follow from the counts change.

The figures of this document that depend on core_clk are listed in the
following table. Times are given where this document states them. They
are worked as section 6.4 gives, with each lower bound rounded down and
each upper bound rounded up to 10 ps, and a time after A is also given in
smp_clk cycles where section 6.4 gives it so.

======================================  =======  ==================================  ====================  ====================
Figure                                  Section  Count                               1.0 and 1.1 (ns)      G12 (ns)
======================================  =======  ==================================  ====================  ====================
Request reaches the core                6.4      core_clk 4 after A                  2.82 to 3.77          2.49 to 3.34
Update sent                             6.4      core_clk 41 after that              41.41 to 42.36        36.66 to 37.50
Update pending on the sample side       6.4      smp_clk 3 after the send            45.48 to 48.46        40.73 to 43.61
Latest slot_sync that leaves the        6.4      --                                  45.48 (22.35 cycles)  40.73 (20.01 cycles)
update pending
Earliest slot_sync that applies it      6.4      --                                  48.46 (23.82 cycles)  43.61 (21.44 cycles)
APPLY busy after the update is sent     6.3      at least 64 core_clk cycles         --                    --
ITER_CYCLES                             5.1      core_clk cycles of an iteration     --                    --
Core reset acting in the core domain    7.1      core_clk 3 after core_rst_n falls   --                    --
                                                 to core_clk 4 after it rises
Core reset as seen from the APB domain  7.2      from 2 core_clk and 3 apb_clk       --                    --
                                                 cycles after core_rst_n falls to
                                                 4 core_clk and 3 apb_clk cycles
                                                 after it rises
Minimum reset length                    7.1      --                                  64                    64
======================================  =======  ==================================  ====================  ====================

The update reaches the sample side well within APPLY's 64 busy cycles at
either clock, so section 8 holds for the grade. The need behind the
minimum reset length (design specification, section 3.3) falls with the
period, and the minimum is the same for both. The wait states of an APB
access and the length of each command also depend on core_clk, but this
document bounds neither in time.
