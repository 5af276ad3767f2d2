Aracaju-STAP specification
==========================

Aracaju-STAP is the space-time adaptive interference canceller of the radar
processor. It sits between the range FFT and the Doppler and CFAR block. Four
receive channels arrive as complex samples on one valid/ready stream, the
previous chirp is kept in eight two-port SRAMs, and a QR-decomposition RLS
array is trained on the range bins that the register map marks. Once per chirp
a weight unit solves for seven complex weights, and a multiply-accumulate
cancels the reference channel of every bin against the other seven samples of
its space-time snapshot. One cancelled sample per range bin leaves on a second
valid/ready stream.

The block is one flat level, ``stap`` (top module ``stap_top``), in IHP SG13G2
with ten SRAM macros. It is signed off at 136 MHz and raised to 142 MHz by
timing ECO rounds on the routed database. Ports, registers and handshakes are
specified in :doc:`interface`. This document gives the data flow, the
arithmetic that the reference model repeats bit for bit, and the physical plan.

Data flow
---------

Normal operation
~~~~~~~~~~~~~~~~

A chirp is 512 range bins. The samples of one bin arrive as channels 0 to 3
in order, and the bins arrive in order from 0 to 511. The block accepts at
most one sample every two cycles, so a chirp lasts at least 4,096 cycles.

Each accepted sample is paired with the sample of the same bin and channel
from the previous chirp. The accepted sample is registered at the port, that
sample is read from the chirp buffer two cycles after the accept from the
registered bin and channel, and the new sample is written in its place one
cycle later.
The eight values of a bin form its snapshot

    x = [cur1, cur2, cur3, prev0, prev1, prev2, prev3 | cur0]

where cur0, the current chirp's channel 0, is the reference. The first seven
are the auxiliary inputs, indexed k = 0 to 6 in this order.

When the fourth sample of a bin has been accepted, the cancel unit forms

    y = cur0 - sum over k of w_k x_k

with the active weights w_k, and the output stream carries y with the bin
number. out_last marks bin 511.

If the bin is marked in the chirp's copy of TRAIN_MASK and the chirp's
previous chirp is present, its snapshot is also written to the training
buffer, up to TRAIN_MAX snapshots per chirp. During the next chirp the RLS
array drains these snapshots, updating its triangular matrix R and the
vector z, and the weight unit then solves R w = z. The new weights become the
active set at the start of the chirp after that. Training on chirp n-1 thus
cancels chirp n+1.

Chirps and their previous chirp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input front end expects bin 0 channel 0 after reset, after a tag error
and after a complete chirp. A sample tagged bin 0 channel 0 always starts a
new chirp. Inside a chirp, any other tag that differs from the expected bin
and channel sets STATUS.TAG_ERR, ends the chirp, and the front end then
discards samples until the next bin 0 channel 0. Samples that are discarded
while the front end waits for bin 0 channel 0 set no further error. Every
sample offered while in_ready is high is accepted, including discarded ones.

A chirp is complete when bin 511 channel 3 has been accepted without a tag
error. A chirp that ends in any other way (a tag error, or bin 0 channel 0
arriving early) is cut short.

The previous chirp of a new chirp is present only when the chirp before it
was complete, the clk domain has not been reset since that chirp started, and
the new chirp does not start a frame. While the previous chirp is absent:

- prev0 to prev3 read as zero in every snapshot of the chirp, both for the
  cancel unit and for the array, so no SRAM word written before the absent
  chirp reaches the datapath;
- the chirp stores no training snapshots, whatever the mask says.

A chirp cut short leaves a bin partly received. That bin produces no output.
Every bin whose four samples were accepted produces exactly one output, in bin
order, also in a chirp that is later cut short.

Training sets
~~~~~~~~~~~~~

The training set of chirp n is the list of snapshots that chirp n stored, in
bin order: the first TRAIN_MAX marked bins. In a chirp that stores training
snapshots (its previous chirp is present), the accept of channel 0 of a marked
bin beyond the first TRAIN_MAX sets STATUS.TRAIN_OVF. A chirp that stores
nothing never sets it. The set is drained during chirp n+1 only if chirp n was
complete and chirp n+1 does not start a frame. A set of a chirp that was cut
short is discarded. An empty set leaves R, z and the weights alone and starts
nothing, so neither busy bit rises.

The set starts at the accept of chirp n+1's bin 0 channel 0 and uses the
FORGET and SCALE copies taken at that chirp start. The array always finishes a
set that it has started, even when the next chirp starts before it is done;
only a frame start stops it. After the last snapshot of a set, the weight unit
solves for a new weight set, which then waits as the pending set.

At each chirp start the pending set becomes the active set if the chirp that
just ended was complete. A pending set that is not taken stays pending until a
later chirp start that qualifies, or until a newer pending set or a frame start
replaces it. Because a complete chirp lasts at least 4,096 cycles and the array
and weight unit need at most 3,934, the pending set always exists by the time
it is taken, and the outputs do not depend on the array's timing.

A chirp that starts while the array or the weight unit is still busy (possible
only after a chirp was cut short) sets STATUS.LATE, also when that chirp
starts a frame and so stops the array. It changes nothing else:
that chirp's previous chirp is absent, so it stores no training snapshots and
the training half that the array reads is never written.

Frames and resets
~~~~~~~~~~~~~~~~~

Writing 1 to CTRL.FRAME_START arms a frame start. It takes effect at the next
accepted bin 0 channel 0. That chirp starts the frame: R is reloaded with the
chirp's copy of DIAG_LOAD on its diagonal, z and the active and pending
weights are cleared, a set in progress in the array or the weight unit is
stopped and dropped, the waiting training set is dropped, and the previous
chirp counts as absent. Leaving rst_n arms a frame start in the same way, so
nothing in R, z or the weights is undefined after reset.

A frame's first chirp therefore stores no training snapshots, chirp 1 stores
the first set, chirp 2 drains it, and its weights apply from chirp 3. Chirps
0 to 2 of a frame leave the block with the reference channel unchanged.

Working copies
~~~~~~~~~~~~~~

FORGET, SCALE, DIAG_LOAD and the sixteen TRAIN_MASK words are copied into
working registers at each chirp start, in the cycle after the accept of
bin 0 channel 0. A register access that the clk domain would carry out in
the cycle of that accept waits one cycle, so the copies always take the value
from before the write, and the write applies from the next chirp. The chirp's mask copy decides the training bins,
its FORGET and SCALE copies apply to the set that starts with it, and its
DIAG_LOAD copy applies when it starts a frame.

QRD-RLS array
-------------

Structure
~~~~~~~~~

The triangular array has seven rows. Row i (0 to 6) has one boundary cell on
column i and 7 - i internal cells, on columns i+1 to 6 and on the reference
column. A snapshot costs 7 boundary operations and 28 rotations. The array is
folded onto one boundary processor (``stap_boundary``) and one rotator
(``stap_rotator``), which run on a fixed schedule (``stap_qrd_sched``) with
several snapshots in flight. R (7 real diagonals and 21 complex off-diagonal
elements) and z (7 complex elements) are held in flops in ``stap_rstore``.

The rotator has ROT_MULTS multipliers. A rotation needs ten real products
when a complex product uses three multiplications (each on the sum of two
16-bit parts, so the multipliers are 17 x 17 behind a registered pre-add
stage), or twelve when it uses four.

.. list-table::
   :header-rows: 1

   * - ROT_MULTS
     - complex product
     - cycles per rotation
     - TRAIN_MAX
     - rotator cycles per set
   * - 4
     - three multiplications
     - 3
     - 42
     - 3,528
   * - 5
     - three multiplications
     - 2
     - 64
     - 3,584
   * - 6
     - four multiplications
     - 2
     - 64
     - 3,584

Every product is exact and every sum of products is formed exactly before it
is rounded once, so three- and four-multiplication products give the same
result and the model is the same for every ROT_MULTS.

Row state
~~~~~~~~~

Each row keeps, besides its elements of R and z:

- a, the last sum formed by its boundary cell (lambda r^2 + |x|^2);
- r, the diagonal element of R, as a mantissa rm;
- g, the reciprocal of r, as a mantissa y, or zero;
- e, the exponent that r and g share.

Keeping r as a mantissa with the exponent of its own square root gives it the
same relative precision on a row that sees only noise as on one that sees an
interferer, so the rotation stays unitary to within the table's error.

lambda a, sqrt(lambda) rm and lambda rm are formed from a and r with the set's
forgetting factor, once before the row's first update in a set and right
after each update. Only one multiply then lies ahead of the square root, and
a change of FORGET between sets never leaves a term of the old factor in R.

The 14-cycle bound
~~~~~~~~~~~~~~~~~~

A row's diagonal update and rotation parameters must be back at most 14
cycles after its operands issue to the boundary processor, register stages
included. ``stap_boundary`` asserts this bound in simulation on every
operation, so every bench run exercises it.

The boundary processor issues one operation every 8 cycles (12 with
ROT_MULTS = 4) and shares four two-stage multipliers between the squares of
xb, sqrt(lambda) xb, the table interpolation, the scaled products and the
per-row terms. Counted from the issue register:

.. list-table::
   :header-rows: 1

   * - cycle
     - result
   * - 0
     - operands issued
   * - 3
     - A and its leading-zero count
   * - 11
     - c, cl and sqrt(lambda) s at the rotator, which forms their sums
       and differences behind its parameter queue
   * - 12
     - s at the rotator
   * - 13
     - rm, a, y and e written to the row state (bound 14)

lambda a is formed 9 cycles after the issue and sqrt(lambda) rm and
lambda rm after 17, off the recursion, since the row's next update is a whole
schedule period later. The processor reads lr1, lr2 and er from the row state
at cycle 6, one cycle before they enter the multipliers, so that the row
select of the state store ends at registers. The first free slots of a set
form the same three terms for every row with the set's FORGET, and
sqrt(lambda) is found bit by bit in 16 cycles after the set starts.

Schedule
~~~~~~~~

In each period the rotator carries out the row groups of 7, 6, 5, 4, 3, 2 and
1 rotations, in a fixed circle order of the rows, so that row i's group for a
snapshot starts after the boundary result of row i for that snapshot is back.
The period is 56 cycles with ROT_MULTS = 5 or 6 (order 0, 6, 1, 3, 2, 5, 4) and
84 cycles with ROT_MULTS = 4 (order 0, 6, 1, 4, 2, 5, 3). Row 6 finishes its
snapshot 182 (189) cycles after row 0 starts it. In unit simulation a set of
64 snapshots takes 3,750 cycles from set_start to set_done with ROT_MULTS = 5,
a set of 42 takes 3,710 with ROT_MULTS = 4 (after the extra input
register stages of the first placement runs), and the weight unit then needs 80
cycles, within the cycle budget below.

Number formats and arithmetic
-----------------------------

This section is what the reference model (``model/stap_model.py``) and the
RTL both implement. An integer with F fraction bits stands for the value
integer x 2^-F.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every result is rounded to nearest, with halves rounded up, and saturated,
never wrapped:

    rnd(v, k) = floor((v + 2^(k-1)) / 2^k)   for k >= 1

    sat16(v)  = min(max(v, -32768), 32767)

    usat(v, n) = min(max(v, 0), 2^n - 1)

Complex values are rounded and saturated part by part.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - width and sign
     - fraction bits
     - range
   * - sample (I, Q)
     - 16, signed
     - 15
     - [-1, 1)
   * - array data x, off-diagonal R, z (each part)
     - 16, signed
     - 12
     - [-8, 8)
   * - a, lambda a
     - 32, unsigned
     - 24
     - [0, 256)
   * - DIAG_LOAD
     - 16, unsigned
     - 12
     - [0, 16)
   * - r, sqrt(lambda) r, lambda r as mantissas rm, lr1, lr2
     - 17, unsigned
     - e + 12, with the row's exponent e (0 to 15)
     - [0, 16)
   * - lambda (FORGET), sqrt(lambda)
     - 16, unsigned
     - 16
     - [0, 1)
   * - c, c sqrt(lambda)
     - 16, unsigned
     - 15
     - [0, 2)
   * - s, s sqrt(lambda) (each part)
     - 16, signed
     - 15
     - [-1, 1)
   * - reciprocal mantissa y
     - 17, unsigned
     - 16
     - [1, 2)
   * - weights w (each part)
     - 16, signed
     - 12
     - [-8, 8)
   * - output y (each part)
     - 16, signed
     - 15
     - [-1, 1)

Set start
~~~~~~~~~

The working FORGET is clamped to [0xE000, 0xFF00] (0.875 to 0.99609375):
lambda = min(max(FORGET, 0xE000), 0xFF00). Its square root is

    sl = isqrt(lambda x 2^16)

where isqrt is the integer square root rounded down.

Array input
~~~~~~~~~~~

The snapshot enters the array three bits down from its sample format, plus
the SCALE shift s (0 to 7):

    x = rnd(sample, 3 + s)

so x has 12 fraction bits. The previous-chirp samples of a chirp whose
previous chirp was absent never reach the array, since that chirp stores no
training snapshot.

Boundary cell
~~~~~~~~~~~~~

Row i's boundary cell takes xb (column i of the row's input vector) and the
row's state a, rm and its exponent er (the row's e from its previous update):

    la  = rnd(lambda x a, 16)
    lr1 = rnd(sl x rm, 16)
    lr2 = rnd(lambda x rm, 16)
    xl  = rnd(sl x xb, 16)
    A   = usat(la + xb_re^2 + xb_im^2, 32)

If A = 0 the rotation is the identity: c = 32768 (1.0), cl = rnd(sl, 1),
s = sl_s = 0, and the new state is a = 0, rm = 0, e = 0, g = zero. A dead channel or
an empty R therefore never erases the rows below.

Otherwise the inverse square root is taken from a table with linear
interpolation. Let p be the number of leading zeros of A as a 32-bit word,
p2 = p rounded down to even, e = p2 / 2, and M = A x 2^p2 (so 2^30 <= M <
2^32). With k = floor(M / 2^25) (32 to 127) and f = floor(M / 2^9) mod 2^16:

    T(k) = round(2^16 x sqrt(128 / k))           for k = 32 to 128
    y    = min(T(k) - rnd((T(k) - T(k+1)) x f, 16), 2^17 - 1)

T runs from 131,072 at k = 32 to 65,536 at k = 128, and no entry is a tie.
y is 1 / sqrt(M / 2^32) with 16 fraction bits, and the reciprocal of
sqrt(a) is g = y x 2^(e - 20). The cell's outputs are

    Mh     = floor(M / 2^16)
    rm'    = usat(rnd(Mh x y, 16), 17)
    c      = usat(rnd(lr1 x y, 17 + er - e), 16)
    cl     = usat(rnd(lr2 x y, 17 + er - e), 16)
    s      = sat16(rnd(xb x y, 17 - e))          (each part)
    sl_s   = sat16(rnd(xl x y, 17 - e))          (each part)

and the new state is a = A, rm = rm', g = y, with the new e. Since A is at
least lambda a >= 0.875 a, e grows by at most one from one update to the
next while the row's state is not zero, so the shift 17 + er - e is then at
least 16. After a zero state (rm = 0, er = 0) e can be up to 15 and the
shift as small as 2, but lr1 = lr2 = 0 then gives c = cl = 0. The shift
therefore lies between 2 and 32. rm' lies in [2^15, 2^16], and
r = rm x 2^-(e + 12).

Internal cell
~~~~~~~~~~~~~

Each internal cell of row i holds an element m (R[i][j] or z[i]) and takes
xj, the element of the row's input vector on its column. With the row's
parameters:

    xj' = sat16(rnd(c x xj - sl_s x m, 15))
    m'  = sat16(rnd(cl x m + conj(s) x xj, 15))

The products are complex and exact, and each part of the sum is rounded
once. The outputs xj' of row i form the input vector of row i+1, and row 0's
input vector is the snapshot x.

Frame start
~~~~~~~~~~~

With D the chirp's copy of DIAG_LOAD, every row gets a = D^2 (exact, 24
fraction bits) and the rm, y and e that the boundary cell forms from A = D^2
(rm = 0, e = 0 and g zero if D = 0), and every off-diagonal element of R and
every element of z is cleared.

Back-substitution
~~~~~~~~~~~~~~~~~

After the last snapshot of a set, for i = 6 down to 0:

    acc = z[i] x 2^12 - sum over j > i of R[i][j] x w[j]      (exact, complex)
    t   = sat16(rnd(acc, 12))
    w[i] = 0                                if g[i] is zero
    w[i] = sat16(rnd(t x y[i], 20 - e[i]))  otherwise

The seven w[i] form the pending weight set, w[i] belonging to auxiliary input
k = i.

Cancel
~~~~~~

For each bin, with the raw samples (prev0 to prev3 as zero while the previous
chirp is absent) and the active weights:

    acc = cur0 x 2^12 - sum over k of w[k] x x_k     (exact, complex, no conjugate)
    y   = sat16(rnd(acc, 12))

The rotation carries the conjugation, so the least-squares solution of
R w = z is applied as it stands. With one interferer that reaches the
reference as j times auxiliary 0, back-substitution gives w[0] = j and the
output cancels.

Headroom
~~~~~~~~

Rotations preserve the norm of each column pair, so every element of row i of
R and z is bounded by the square root of the forgetting-weighted energy of the
snapshots, E = sum over n of lambda^n |x_n|^2. With all eight samples at full
scale in both parts, |x|^2 = 16 x 2^(-2s) and E <= 16 x 2^(-2s) / (1 - lambda).
At the largest clamped lambda (1 - lambda = 2^-8) that is 64 x 2^-s, so the
[-8, 8) range holds without saturation for full-scale inputs with SCALE >= 3,
and for inputs 6 dB below full scale per step of SCALE less. The diagonal
reaches 16 and a reaches 256, so the boundary cell does not saturate
before the off-diagonal elements do. Weights have three integer bits, so a
reference channel up to 18 dB hotter than its auxiliaries is cancelled when
SCALE is the smallest value that this allows for the strongest channel's
level (1 from 12 to 18 dB below full scale, 0 further down). SCALE's reset
value of 3 suits inputs near full scale, and SCALE is set for the input
level in the same way. With a larger SCALE the noise can lie under one LSB of
the array data, so its rounding in R and z leaves the weights free to drift
in the directions that the interferer does not fix.

Cancellation depth
~~~~~~~~~~~~~~~~~~

The depth is specified for one complex interferer, new in every bin and chirp and
with a fixed gain on each channel, the reference channel's at most 3 dB below
the strongest channel's and every channel's at most 12 dB below it, at least
40 dB above each channel's own uncorrelated noise, with its mean power on the strongest channel 12 to 24 dB
below full scale (|x|^2 = 1), and with SCALE at the smallest value that
Headroom allows for that level (1 down to 18 dB below full scale, 0 below
that). Trained over at least two sets, the output power over every chirp
from the frame's chirp 4 on must be at least 30 dB below the reference
channel's power. The testbench judges this from the RTL's outputs alone.

Cycle budget
------------

At the full input rate a chirp is 512 bins x 4 samples x 2 cycles = 4,096
cycles. Everything that the array and the weight unit do for one set must fit
inside one complete chirp, because the next set starts at the next chirp
start.

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - rotations, 64 snapshots x 28 rotations x 2 cycles (ROT_MULTS 5 or 6)
     - 3,584
   * - set-start preamble, schedule fill and drain, at most
     - 200
   * - back-substitution and the weight swap readiness, at most
     - 150
   * - total, at most
     - 3,934
   * - margin in a 4,096-cycle chirp, at least
     - 162

With ROT_MULTS = 4 the rotations take 42 x 28 x 3 = 3,528 cycles and the
same margins hold.

Clocks, gating and reset
------------------------

clk enters at the middle of the south edge. Root clock gates (``stap_clock_gate``
around sg13g2_slgcp_1) sit next to the pin and switch the clock of four
groups: the chirp buffer and cancel path, the RLS array, the weight unit and
the register file. An activity controller on the ungated clock, together with
the input front end and the synchronizers, opens a group's gate one cycle
before the group needs its first edge, and closes it when the group is idle.
With no chirp only the trunk up to the root gates and that small controller
toggle, which is how standard-cell idle power stays within 15% of full load.
Enables inside a unit are mapped to leaf clock gates at synthesis, except on
the macros' clock pins and their capture flops.

Each root gate takes its enable from a register of its own on the ungated
clock (``chirp_open``, ``array_open``, ``weight_open``, ``register_open``),
which the floorplan places in the row of the gates beside the clk pin. The
register loads the OR of the next values of the activity flags that the
table below names for its group, which each unit gives beside the flag
itself. It is therefore high in exactly the cycles in which one of those
flags is high. A flag on a gated clock changes only while its gate is open.
While the gate is closed that flag and every flag that sets it are low, so
its next value is low as well and matches the held flag. The gate's enable
pin sees the register and the reset alone, and the paths from the units end
on the register.

A root gate is open in the cycles that the table gives and closed in all
others. Every root gate is also open while the clk domain is in reset and
while test_mode is 1. The reset enters after the enable register, because a
registered reset term would keep every gate open for one cycle after the
reset ends, and the synchronizer gives no earlier copy of its output that is
safe to use.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - group
     - units
     - gate open
   * - chirp
     - chirp buffer, snapshot, training buffer, cancel unit and output FIFO
     - from the accept of a sample until the output of its bin has left the
       output FIFO, and while STATUS.ARRAY_BUSY is 1, because the array
       reads the training buffer
   * - array
     - QRD-RLS array and R store
     - at a frame start and a set start, while STATUS.ARRAY_BUSY or
       STATUS.WEIGHT_BUSY is 1, because the weight unit reads R and z, and
       in the cycle in which the array finishes a set
   * - weight
     - weight unit with the pending and active weights
     - at a frame start, at a chirp start that follows a complete chirp
       (the weight swap), while STATUS.ARRAY_BUSY or STATUS.WEIGHT_BUSY
       is 1, and in the cycle in which the array finishes a set
   * - register
     - register file and the working copies
     - while a register access is pending in the clk domain, at each chirp
       start, and in a cycle in which TAG_ERR, TRAIN_OVF or LATE is set

No port shows the state of a gate. A group must give the same outputs with its
gate held open as with the gate closed in the cycles outside the table, so a
gate that opens too often raises only the idle power. The top level therefore
asserts, in every cycle out of reset, that each enable register is high in
exactly the cycles of the table, and the testbench fails on such an
assertion.

The insertion delay from the clk pin to any register or macro clock pin is at
most 3.0 ns at the slow corner with the sign-off's 5% late derates on cells
and nets, so that the chip top can balance the block with the Doppler block.
The insertion check splits each path at its latest sink into the input
buffer and root gate, the part between the root gate and the leaf gate or
the tap's tree (the scripted trunk, or a gate driver and the tree builder's
levels above a leaf gate), and the local levels below. The budget below was
set from the tree of run 08, without derates, and holds the total to
2.95 ns. The latest sink of release 1.3's databases (run 20) is
``qrd.train_half_reg``, behind the array gate, a leaf gate and a relay, and
its middle level is over its share:

.. list-table::
   :header-rows: 1

   * - level
     - budget (ns)
     - slow corner, with derates (ns)
     - slow corner, without derates (ns)
   * - input buffer and root gate
     - 0.40
     - 0.395
     - 0.377
   * - from the root gate to the leaf gate or tap tree
     - 1.10
     - 1.269
     - 1.209
   * - local levels, from the leaf gate or tap tree to the register
     - 1.45
     - 0.917
     - 0.873
   * - total
     - 2.95
     - 2.582
     - 2.459
   * - margin to the specification's 3.0 ns
     - 0.05
     - 0.418
     - 0.541

The same sink is reached at 1.701 ns with derates (1.620 ns without) at the
typical corner, and the latest sink at the fast corner is a chirp buffer
register at 1.187 ns (1.130 ns). The revision's figures are within 0.002 ns
of these. Both modes give the same figures, since the shift mode only opens
the gates. The port registers hang on branches of their own behind delay
chains that hold them within 0.5 ns of their mean, so on their paths the
insertion check counts up to 1.94 ns with derates before the first gate;
those paths end well before the latest sink. The chip top balances on the
figures without derates, and any change to the tree is held to the 2.95 ns
total.

The trunk has nine sg13g2_buf_16 stages about 230 um apart, and its taps and
macro branches keep sg13g2_buf_16 for their channel wires. Every other clock
buffer is chosen by the load it drives. The tree builder is given
sg13g2_buf_8 for its root and inner levels and sg13g2_buf_4 for its leaves,
which are clusters of at most 8 clock pins within 60 um: 8 pins take
23.5 fF and the cluster's wire about 20 fF, which sg13g2_buf_4 drives with a
0.10 ns edge at the slow corner. A tree level that only passes the clock on,
a buffer that drives nothing but buffers, hands its loads to the buffer above
it wherever that buffer stays within the fanout limit of 8 and its net within
400 um, which removed 44 buffers in run 17. Every buffer outside the trunk,
taps, macro branches, input buffer and port delay chain then starts at the
cell of its role, sg13g2_buf_4 at a leaf and sg13g2_buf_8 above it, and is
stepped up to the next drive while the edge at its output or at a load
exceeds 0.14 ns at the slow corner. Each round measures every buffer on a
fresh placement estimate before it changes any, since a replaced cell drops
the estimate of its nets. Inner levels start at sg13g2_buf_8, because
sg13g2_buf_4 there made the latest arrival 0.65 ns later at the tree stage.
The gate drivers start at sg13g2_buf_8, the port branches and the nets split
to the fanout limit at sg13g2_buf_4, the relays to far sinks stay at
sg13g2_buf_8 at least, and the port delay chain is sg13g2_buf_2. After
detailed routing, the routing repair steps up any clock buffer whose
extracted edge exceeds 0.165 ns at the slow corner before it relays far
clock pins. The tree holds no inverters apart from the tree builder's dummy
loads, which drive nothing.

Release 1.2's tree used sg13g2_buf_16 for every buffer, because the tree
builder was given only a root cell and took it for every level. Its clock
network spent 22.66 mW of the block's 62.77 mW at the sign-off's workload.
Of its 2,693 buffers, 1,557 spent under 1 uW each below mostly closed gates
and 829 over 10 uW each. The clock network by stage of the tree, at the typical corner
and the workload's activity (``make power-breakdown`` on each run's sign-off):

.. list-table::
   :header-rows: 1

   * - stage
     - run 16 buffers
     - run 16 (mW)
     - run 17 buffers
     - run 17 (mW)
     - run 18 buffers
     - run 18 (mW)
   * - input buffer, port branches and delay chain
     - 15
     - 0.231
     - 16
     - 0.170
     - 16
     - 0.191
   * - trunk, taps, macro branches and gate drivers
     - 22
     - 0.753
     - 22
     - 0.775
     - 22
     - 0.771
   * - local levels below the taps and gates
     - 2,656
     - 21.251
     - 2,639
     - 10.933
     - 2,623
     - 11.287
   * - clock gates
     - 168
     - 0.333
     - 168
     - 0.313
     - 168
     - 0.315
   * - dummy loads (inverters)
     - 481
     - 0.095
     - 469
     - 0.067
     - 469
     - 0.067
   * - clock network
     -
     - 22.663
     -
     - 12.258
     -
     - 12.631

Over the whole tree of run 17, 2,073 sg13g2_buf_4 take 6.46 mW, 534
sg13g2_buf_8 take 4.02 mW and 58 sg13g2_buf_16 take 1.35 mW. Of the last,
30 are dummy loads that the tree builder adds for balance. The routing
repair added 16 relays for clock pins whose extracted edge exceeded 0.165 ns
at the slow corner, against none in run 16. Run 17 sized its tree in one
pass from the leaves up, in which a buffer whose loads had already been
replaced was measured without its wires, so some leaves and inner buffers
stayed smaller than their loads need, and the stepped rounds described
above replaced the pass after it. In run 18 the rounds stepped up 107
buffers and then 34, and 46 stayed over the 0.14 ns target at
sg13g2_buf_16 on long wires; the whole tree has 2,026 sg13g2_buf_4
(5.65 mW), 504 sg13g2_buf_8 (3.79 mW), 119 sg13g2_buf_16 (2.76 mW) and 12
sg13g2_buf_2 (0.05 mW), with the same 30 sg13g2_buf_16 among the dummy
loads as in run 17. The routing repair stepped up 25 clock buffers and
relayed no clock pin. Sized this way, the clock network takes 0.37 mW more
than run 17's, and the latest arrival is 0.45 ns earlier.

cfg_clk runs at 50 MHz, asynchronous to clk. Only the held request copy and
the held read data cross, as qualified data behind two-flop synchronizers on
the request and the acknowledge. In the cycle in which the synchronized
request is first seen, the clk side loads the held copy (``held_we``,
``held_address``, ``held_wdata``) into its own access registers, and it
carries the access out from those one cycle later. The register decode and
the read multiplexer therefore start from clk registers, and every path from
a cfg_clk register into the clk domain ends on a register without logic
between. Both resets assert asynchronously and are
released through two-flop synchronizers, which test_mode bypasses.

Scan is full, with muxed-D scan flops in eight chains: chains 0 to 6 on clk,
chain 7 on cfg_clk, each within one clock domain, so no lockup latch is
needed. In the shift mode scan_en and test_mode are 1, every clock gate is
open through its test enable, the reset synchronizers are bypassed, and both
clocks run at 50 MHz. No chain ends on a synchronizer's first stage.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - 136 MHz base
     - 142 MHz revision
   * - clk period
     - 7.353 ns
     - 7.042 ns
   * - setup and hold uncertainty
     - 0.221 ns, 0.050 ns
     - 0.221 ns, 0.050 ns
   * - in_ inputs and out_ready, 45% of the period
     - 3.309 ns
     - 3.169 ns (the requirements round it to 3.2 ns)
   * - out_ outputs and in_ready, 40% of the period
     - 2.941 ns
     - 2.817 ns
   * - cfg_ ports on cfg_clk
     - 10 ns in and out
     - 10 ns in and out
   * - shift mode, both clocks
     - 20 ns, ports at 30%
     - 20 ns, ports at 30%
   * - crossings and asynchronous resets
     - set_max_delay 7.0 ns, no hold check
     - set_max_delay 7.0 ns, no hold check

Port budgets count from the mean clock arrival at the registers, with
sg13g2_buf_2 driving each input and 15 fF on each output. Derates are 5%
early and late on cells and nets at both corners. The setup uncertainty stays
at 3% of the base period in the revision.

The RTL is pipelined for 142 MHz from the start, because the ECO may only
resize, buffer and move cells. Every multiplier has two register stages with
registered operands, and the R store's read select is decoded one cycle ahead
into a registered output. Where one register would drive loads spread over
the core, it is copied, one copy for each group of loads: the cancel unit's
operand registers for each of its four multipliers, the training buffer's
half selects for each byte of the read register, and the chirp buffer's write
address, write data and read address for each macro row. Such copies are named
``*_replica`` and synthesis keeps them apart. The SRAMs give read data 5.2 to 5.5 ns after their
clock at the slow corner, and their inputs need 0.85 to 1.03 ns of hold there.
Each macro's read data is therefore captured in flops placed in the channel
directly below it, with nothing between pin and flop, and the macro clock pins
are to be tapped from the tree about 0.8 ns ahead of the registers.

Size
----

The first synthesis of the full RTL (Yosys, flat, mapped to the slow
library) gave 65,979 cells with ROT_MULTS = 5 and 64,631 with ROT_MULTS = 4,
against the requirements' estimate of 31,000. ROT_MULTS is therefore 4, the
value nearest that estimate, and TRAIN_MAX is 42. The design is about twice
the estimate with any ROT_MULTS, so the planned size is corrected to the
measured one rather than the design being cut. The flow's synthesis counts by
unit (``build/flow/reports/synth_by_unit.txt``) put about 4,900 of the 9,400
flops and 16 of the 32 multiplier halves in the QRD array, 1,100 flops and 8
in the weight unit, and 1,000 flops and 8 in the cancel unit. The register
file holds the sixteen TRAIN_MASK words and their per-chirp working copy
(1,024 flops), which the specification's copy at chirp start requires.

Floorplan
---------

The ten macros cover 0.956 mm2. After detailed placement the standard cells,
scan flops included, took 1.15 mm2, and the first plan budgeted 1.37 mm2 for
them with the clock tree, timing repair and the ECO's 2%. At the
specification's 53% utilization of cells and macros over the core that gave
(1.37 + 0.956) / 0.53 = 4.39 mm2, or 2,570 x 1,715 um at 3:2 with the long
edge east-west, which runs 01 to 05 used.

The outline is fixed at RTL freeze from the routed database of run 05
(``runs/``). There the standard cells, with the clock tree, repair buffers,
antenna diodes and tie cells but without fill, take 1.407 mm2, which is
53.6% of the old core. With room for the ECO's 2% the core must hold
(1.407 x 1.02 + 0.956) / 0.53 = 4.51 mm2, which at 3:2 is 2,602 x 1,735 um
(on the site and row grid 2,602.08 x 1,735.02 um, 4.51 mm2). The routed cells
then read 52.4%, and 53.0% with the ECO's growth. The die adds a margin of
at least 20 um on each side for the supply ring. The floorplan script rounds
the margins up to whole sites east and west (20.16 um) and to whole rows
north and south (22.68 um), so the die is 2,642.40 x 1,780.38 um
(4.704 mm2), within the specification's die area goal of 4.705 mm2.

The RTL is frozen at commit 7809d0a, the RTL of run 05, together with this
outline. A later RTL change needs a reason from a report, a review finding
or a failing test, and names it. The changes since the freeze are these.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``stap_cfg_port``
     - The held access copy, renamed ``held_we``, ``held_address`` and
       ``held_wdata``, is loaded into clk registers (``access_we``,
       ``access_address``, ``access_wdata``) when the synchronized request
       is first seen, and the access is carried out from them one clk cycle
       later. The handshake gains one clk cycle and is otherwise unchanged.
     - The sign-off of run 05, shift mode: ``setup/shift/slow_1p08V_125C:
       -0.19071 ns, cfg_port.access_address[0]_reg/Q to
       cfg_port.read_hold[19]_reg/D; 1 of 19901 endpoints miss``. The held
       cfg_clk address reached ``read_hold`` through the whole register read
       multiplexer under the 7.0 ns crossing bound.
   * - ``stap_chirp_buffer``
     - Each macro row (banks 2 x row and 2 x row + 1) has its own write
       address and write data registers (``g_row[row].write_address_replica``,
       ``g_row[row].write_data_replica``) and its own two decoded write
       enable registers (``g_row[row].write_enable``), which drive the
       macros' A_MEN and A_WEN directly. The function is the same.
     - The sign-off of run 05: ``slew/func/slow_1p08V_125C: 80 pins over;
       worst chirp_buffer.g_bank[1].memory.memory/A_DIN[18] 0.9961 ns (at
       most 0.5952)``. One write register per bit drove all eight macros
       in four rows, so the floorplan could place it in no row's channel.
   * - ``stap_input``, ``stap_chirp_buffer``
     - The read address of the chirp buffer has one copy for each macro row
       (``input_front.g_row[row].address_replica``), loaded with
       ``sample_bin`` and driving only that row's two B_ADDR buses. The
       function is the same.
     - The same sign-off run: 13 of the 80 slew misses are B_ADDR pins,
       which one ``sample_bin`` register drove on all eight macros.
   * - ``stap_rotator``
     - Each entry of the input vectors
       (``g_vector_row[i].g_vector_column[j].g_entry.entry``) and each of
       their operand select bits
       (``g_select_row[i].g_select_column[j].g_entry.select``) is a register
       of its own generate block. The function is the same.
     - The sign-off of run 05: ``rtl registers: 815 of 9597 registers' next
       states differ from the RTL: qrd.u_rotator.x_im[0], ...``. Synthesis
       took the two-dimensional select array for a memory and regrouped its
       bits under other indices (``qrd.u_rotator.vector_select[0][10]``), so
       the selects were paired with the wrong RTL registers and ``x_re`` and
       ``x_im``, loaded through them, differed.
   * - ``stap_qrd_sched``
     - ``rotation_snapshot_d`` is a packed array. The function is the same.
     - The same report line. Synthesis took the two words for a memory and
       named the second word's bits as bits 6 to 11 of the first.
   * - ``stap_boundary``
     - The row state's lr1, lr2 and er are taken into registers
       (``lr1_state``, ``lr2_state``, ``exponent_state``) at cycle 6, one
       cycle before they become multiplier operands and enter the shift
       terms. No stage is added, and the results keep the cycles of the
       14-cycle bound.
     - The sign-off of run 05: ``setup/func/slow_1p08V_125C: -0.34031 ns,
       qrd.u_boundary.state_row[1]_reg/Q to qrd.u_boundary.op_a[0][7]_reg/D;
       11 of 19903 endpoints miss``. The row select fans out through the
       state store's multiplexer to about 700 inputs, and its buffer tree
       took 4.5 ns before the operand multiplexer.
   * - ``stap_qrd``
     - The row 0 input reads bits 2 to 15 of each 16-bit part of the
       training word, and takes the rounding bit from bits 2 to 9. The two
       low bits, which the shift by 3 + SCALE always drops, are left
       unread. The function is the same.
     - The same report line. The rounding bit's variable select read every
       bit of the word, so the RTL kept capture registers that synthesis
       removes (``train_buffer.g_half[0].captured[0]``), and they had no
       partner.
   * - ``stap_top`` and the units that drive the root gate enables
     - Each root gate's enable is a register on the ungated clock
       (``chirp_open``, ``array_open``, ``weight_open``, ``register_open``)
       that loads the next values of the group's activity flags
       (``active_next``, ``busy_next`` and the like, exported by each unit),
       and the floorplan places it beside the gates. The reset is ORed in
       after the register. The gates open in the same cycles as before.
     - Routed run 04: the worst path ended on ``chirp_gate.gate/GATE``
       (``setup/func/slow: -1.2093 ns, cancel.stage_valid[2]_reg/Q to
       chirp_gate.gate/GATE``), the root gate's enable crossing the core.
   * - synthesis
     - Flip-flops are kept out of word-size reduction and, as single bits,
       out of merging, and state machines keep their RTL encoding. The RTL
       is unchanged.
     - The same report line, with 43 RTL registers without a partner
       (``weight_unit.op_b[3][16]`` and others). Each was a copy of a sign
       bit or equal to another bit, which synthesis had folded into its
       twin, and most of the registers that could not be matched were fed
       from one.

The macros stand in five rows along the north edge, all R0 so that their pins
face south. From north to south the rows are the two training buffer halves,
then chirp buffer channels 3, 2, 1 and 0, with even-bin banks on the west and
odd-bin banks on the east and an 80 um gap between them. Rows are 80 um apart.
Each channel below a row holds that row's own write address, write data and
write enable registers, its read capture flops and the 2:1 read mux of its
two banks, kept there by a soft
placement blockage and a region that records those flops. Below the stack the
logic runs west to east from the input front end to the cancel unit, with the
array in the middle next to the clock pin.

Samples enter on the west edge and leave on the east. The register port,
clocks, resets, scan pins and test_mode are on the south edge, with clk at
its middle. Signals route on Metal2 to Metal5, with Metal1 left to the cells'
pins and rails.

Every SRAM input that no tie cell drives, and every gate that an SRAM output
drives, has an antenna diode (sg13g2_antennanp) placed beside it before
global routing, and a later repair that gives such a pin a new net adds one.
The SRAM abstracts leave out the macros' own wire and their drivers, so the
router's antenna check passes nets into the SRAMs that break the kit's rule
in the merged GDS. ``make check-antenna`` measures the merged GDS with the
macros' own metal and gates.

From release 1.2 the pins are not placed by the pin placer, which follows the
netlist. Each signal pin's edge, layer, position and size come from a pin
plan (``constraints/pins.tsv``), written by ``scripts/pin_plan.py`` from
release 1.1's abstract, and the floorplan creates the pins from it. A later
netlist change therefore moves no pin under the chip top's routing.
``scripts/compare_pins.py`` compares the pin shapes of two abstracts and fails
on any pin that moved, changed size, or is missing or new.

Spare cells
~~~~~~~~~~~

Spare cells are placed in the base so that a late fix can be made in the
metal layers only. They stand in clusters, each holding the set below. The
clusters are shared out over 150 um bins of the core in proportion to the
bins' placed logic cells, at 1% of the logic cells in all, and each stands at
the mean place of its share of a bin's cells. Two more clusters stand beside
each of the rotator, the boundary processor and the register port, which the
late fixes of this block are most likely to touch. Detailed placement then
legalizes them with the other cells.

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - per cluster
   * - sg13g2_inv_1
     - inverter
     - 2
   * - sg13g2_nand2_1
     - two-input NAND
     - 2
   * - sg13g2_nor2_1
     - two-input NOR
     - 2
   * - sg13g2_a21oi_1
     - AND-OR-invert
     - 2
   * - sg13g2_xor2_1
     - XOR
     - 1
   * - sg13g2_mux2_1
     - two-input multiplexer
     - 1
   * - sg13g2_buf_2, sg13g2_buf_8
     - buffers of two drives
     - 1 each
   * - sg13g2_sdfrbpq_1
     - scan flop
     - 1
   * - sg13g2_antennanp
     - antenna diode
     - 2

A metal-only change can mend an antenna violation only by connecting a diode
that is already placed, hence the diodes. Gate inputs are tied low, outputs
are left open, and the gates, their tie cells and tie nets are dont_touch so
that repair leaves them alone. The spare flops are not dont_touch, because
the tree builder must connect their clock pins. Each spare flop is clocked by
the clock net of the nearest clk scan flop and joins that flop's chain just
ahead of it, with its D tied low and its reset tied high. The full-scan
requirement and the scan check therefore hold for the spare flops without an
exception, and no chain ends on one, since a flop with a tied D reads as a
synchronizer's first stage. A spare flop is already a sink of the clock tree,
so a metal-only change can use it with the tree frozen.

No spare flop is on the ungated clock. The ungated clk reaches only 29
registers (the four root-gate enable registers, the activity controller's
flags, the input front end's counters, the register port's handshake and
the reset synchronizer), and none of them is the nearest scan flop of a
spare cluster, so every spare flop takes a gated clock net. In run 17, as
in run 16, 10 spare flops hang below the array gate, 6 below the chirp gate
and 1 below the weight gate without a leaf gate between, and the other 32
below leaf gates. A late fix that needs a free-running register therefore
cannot be made in the metal layers alone. The nearest substitutes are the
16 spare flops on the chirp and array gates, which see every edge while a
chirp or a set is processed and none while the block is idle.

With the core's 64,892 logic cells at global placement, run 15 placed 49
clusters: 735 spare cells and 196 tie cells, 11,113 um2 in all, of which the
spare flops take 3,112 um2. The utilization check counts them with the other
cells.

The grid has Metal1 rails, Metal5 stripes that cross the macros' Metal4
supply pins, and TopMetal1 stripes, which are the block's supply pins. The
block draws nothing on TopMetal2. The static IR drop is to be measured with
the supply fed only where the chip top's TopMetal2 straps cross the TopMetal1
pins.
