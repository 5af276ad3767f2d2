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
from the previous chirp. That sample is read from the chirp buffer one cycle
after the accept, and the new sample is written in its place one cycle later.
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
bin order: the first TRAIN_MAX marked bins. A marked bin beyond TRAIN_MAX sets
STATUS.TRAIN_OVF. The set is drained during chirp n+1 only if chirp n was
complete and chirp n+1 does not start a frame. A set of a chirp that was cut
short is discarded. An empty set leaves R, z and the weights alone.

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
only after a chirp was cut short) sets STATUS.LATE. It changes nothing else:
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
working registers at each chirp start, in the cycle of the accept of bin 0
channel 0. A register write that reaches the clk domain in that same cycle
applies from the next chirp. The chirp's mask copy decides the training bins,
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
- r, the diagonal element of R;
- g, the reciprocal of r, as a mantissa y and an exponent e, or zero.

lambda a, sqrt(lambda) r and lambda r are formed from a and r with the set's
forgetting factor, once before the row's first update in a set and right
after each update. Only one multiply then lies ahead of the square root, and
a change of FORGET between sets never leaves a term of the old factor in R.

The 14-cycle bound
~~~~~~~~~~~~~~~~~~

A row's diagonal update and rotation parameters must be back at most 14
cycles after its operands issue to the boundary processor, register stages
included. ``stap_boundary`` asserts this bound in simulation on every
operation.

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
   * - r, sqrt(lambda) r, lambda r, DIAG_LOAD
     - 16, unsigned
     - 12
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
row's state a, r:

    la  = rnd(lambda x a, 16)
    lr1 = rnd(sl x r, 16)
    lr2 = rnd(lambda x r, 16)
    xl  = rnd(sl x xb, 16)
    A   = usat(la + xb_re^2 + xb_im^2, 32)

If A = 0 the rotation is the identity: c = 32768 (1.0), cl = rnd(sl, 1),
s = sl_s = 0, and the new state is a = 0, r = 0, g = zero. A dead channel or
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
    r'     = usat(rnd(Mh x y, 16 + e), 16)
    c      = usat(rnd(lr1 x y, 17 - e), 16)
    cl     = usat(rnd(lr2 x y, 17 - e), 16)
    s      = sat16(rnd(xb x y, 17 - e))          (each part)
    sl_s   = sat16(rnd(xl x y, 17 - e))          (each part)

and the new state is a = A, r = r', g = (y, e).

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

With D the chirp's copy of DIAG_LOAD, every row gets r = D, a = D^2 (exact,
24 fraction bits), g from A = D^2 by the table above (zero if D = 0), and
every off-diagonal element of R and every element of z is cleared.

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
and for inputs 6 dB below full scale per step of SCALE less. The diagonal's
format reaches 16 and a reaches 256, so the boundary cell does not saturate
before the off-diagonal elements do. Weights have three integer bits, so a
reference channel up to 18 dB hotter than its auxiliaries is cancelled.

Cancellation depth
~~~~~~~~~~~~~~~~~~

With one complex interferer on every channel, 40 dB above uncorrelated noise
and at least 12 dB below full scale, trained over at least two sets, the
output power over a chirp must be at least 30 dB below the reference
channel's power. The testbench judges this
from the RTL's outputs alone.
