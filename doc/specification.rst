=====================================
gokarna-hsi Compression Image
=====================================

Specification
=============

1 Design
--------

1.1 Overview
~~~~~~~~~~~~

The image runs on an LFE5U-85F, speed grade 7, in the CABGA554 package. It
compresses the eight taps of a hyperspectral focal plane as eight independent
lanes. Each tap delivers 80 cross-track pixels of 160 bands of 14-bit samples
per line, band-interleaved by pixel, at 1,600 lines/s. A lane contains the tap
receiver, an asynchronous input FIFO, the CCSDS 123.0-B-2 predictor with its
closed-loop near-lossless quantizer, the sample-adaptive coder with its bit
packer and output FIFO, and a triplicated lane controller. One packetizer
sends the lanes' segments on the eight-pair downlink. The payload computer
reaches the register file over SPI. A supervisor on the 25 MHz oscillator
generates clocks and resets, watches the sensor clock, the line sync and the
PLL, and keeps the time stamp.

Every 64 lines a lane closes a segment. Each segment of each tap is a
standalone CCSDS 123.0-B-2 image with its own header, so it can be decoded
alone, and an upset of the datapath spoils at most that segment. The number of
bands is the parameter ``NBANDS`` (160, or 176 for the later variant) and the
number of lines per segment is ``SEG_LINES`` (64). Test builds may set
``SEG_LINES`` to any power of two from 2 to 64. ``NBANDS`` must be even and
between 8 and 256.

1.2 Rates and Depths
~~~~~~~~~~~~~~~~~~~~

The line period is 625 us, which is 46,875 cycles of the 75 MHz core clock.
A lane issues one sample into the predictor every 3 core cycles, or
25.0 MS/s. An issue every 4 cycles would give 18.75 MS/s, below the
20.48 MS/s of a tap. The sensor is assumed to send a line back to back at the
full link rate (400 Mb/s, 14 bits a sample, 28.57 MS/s), which is the worst
case for the input backlog. The figures that size the lane are below.

===================================================  ==============  ==============
Quantity                                             160 bands       176 bands
===================================================  ==============  ==============
Samples per tap and line                             12,800          14,080
Core cycles per line period                          46,875          46,875
Core cycles available per sample                     3.66            3.33
Predictor busy cycles per line, one issue per 3      38,400 (82 %)   42,240 (90 %)
Link time of one line, start word included           448 us          493 us
Input backlog at the end of a line                   1,600 samples   1,760 samples
Input FIFO capacity                                  2,048 samples   2,048 samples
===================================================  ==============  ==============

The backlog is the line's samples times 1 - 25.0/28.57. The input FIFO holds
1,024 words of two samples, which leaves 448 and 288 samples of margin. The
lane holds two words ahead of its controller (section 5.2), so the input FIFO
never holds back an issue. The other buffers of the image are below.

=====================  ============================  ==========================================
Buffer                 Depth                         Sizing rule
=====================  ============================  ==========================================
Input FIFO             1,024 words of 2 samples      line backlog above, per lane
Output FIFO            512 words of 64 bits          a segment starts only with 64 words free,
                                                     a sample issues only with 32 words free
Packet FIFO            512 words of 64 bits          a data packet starts only with room for
                                                     67 words, a trailer with room for 8
Descriptor FIFO        8 entries                     a packet starts only with 2 entries free
Row buffer             6,400 words (7,040 at 176)    80 pixels of NBANDS/2 band pairs
Band state             2 x NBANDS words of 64 bits   two beats per band
Accumulators           NBANDS words                  one per band
Band table             512 words a copy              staging and active table, 256 words each
=====================  ============================  ==========================================

1.3 Downlink Budget
~~~~~~~~~~~~~~~~~~~

The downlink has eight data pairs at 400 Mb/s, 3.2 Gb/s in all. A data packet
of 512 payload bytes occupies 133 cycles of the 100 MHz tx_sclk (2 idle, 2
header, 128 payload and 1 CRC cycle), which gives 3.08 Gb/s of payload. The
budget of each mode is below.

==============================================  =============  ==============
Load                                            Rate           Share of link
==============================================  =============  ==============
Raw mode, 8 taps x 20.48 MS/s x 14 bits         2.29 Gb/s      74 %
Compressed, incompressible cube, m = 0          2.36 Gb/s      77 %
Compressed, every sample an escape codeword     5.24 Gb/s      not sustained
==============================================  =============  ==============

The incompressible figure takes the 14.4 coded bits per sample of
runs/compression-ratios.md (model/ratios.py). Compressed data is sustained
while the instrument averages at most 18.8 coded bits per sample. Above that
the output FIFOs fill, and the affected segments are truncated with cause 4
(section 9). At 176 bands the raw load is 2.52 Gb/s, 82 % of the payload
rate. Trailer packets add less than 0.1 %.

1.4 Segment Size
~~~~~~~~~~~~~~~~

A codeword is at most 32 bits long (18 zeros and a 14-bit escape value), and
the first sample of each band takes 14 bits. The largest coded segment is
therefore the header plus NBANDS x 14 + (80 x 64 x NBANDS - NBANDS) x 32 bits,
padded to 64 bits.

===========================  ======================  ======================
Segment                      160 bands               176 bands
===========================  ======================  ======================
Samples                      819,200                 901,120
Worst-case coded size        3,276,584 bytes         3,604,240 bytes
                             (3.28 MB)               (3.60 MB)
Raw size                     1,433,600 bytes         1,576,960 bytes
SIZE_LIMIT at reset          3,670,016 bytes         3,670,016 bytes
===========================  ======================  ======================

The reset value of SIZE_LIMIT (0x00380000) lies above the worst case at
both band counts, so a segment is cut by the size limit only when the host
sets a lower one.

1.5 Resources
~~~~~~~~~~~~~

The requirements estimate 46,560 LUTs, 148 block RAMs and 104 multipliers.
The device has 83,640 LUTs, 208 block RAMs (DP16KD) and 156 18 x 18
multipliers. The block RAMs that the RTL describes are below.

=============================  ======  ======  =====================================
Memory                         Count   Total   Organization
=============================  ======  ======  =====================================
Input FIFO                     8       16      two DP16KD of 1,024 x 18
Row buffer                     8       112     7 banks of 1,024 x 35, two DP16KD each
Band state                     8       16      512 x 72 in two block RAMs
Neighbour store                8       8       256 x 35, west and north-west values
Coder accumulators             8       8       NBANDS x 30
Output FIFO                    8       16      512 x 72 in two block RAMs
Packet FIFO                    1       4       512 x 72 in four block RAMs of
                                               512 x 18, true dual port
Band table                     3       3       512 x 13, one a copy
Total at 160 bands                     183     88 % of 208
Total at 176 bands                     183     88 % of 208
=============================  ======  ======  =====================================

The row buffer takes seven banks at both band counts, because 6,400 and 7,040
words both fit in 7 x 1,024. The plan exceeds the estimate by 33 block RAMs.
The estimate has no input FIFO (16), counts one block RAM for the coder where
the 72-bit output FIFO and the accumulators take three (16 more), and has no
band-table copies (3). The predictor uses all 17 of its estimate, and the
packetizer all 4, because its walk reads and writes back through the core
port (section 3.4).

Each predictor forms 13 products: two clipped quotients, three directional
products, omega_1 times the local sum of band z - 1, two spectral products,
the four products of the loop (one in stage 1, two in stage 2 and one in
stage 3), and one shared by the two bounds of theta. The plan is 104
multipliers, equal to the estimate. Synthesis of one predictor maps 13
MULT18X18D and 17 DP16KD at both band counts.

A copy of the lane controller holds 84 bits that are rewritten in every
cycle (59 bits of control state from the copy's own vote, a 17-bit wait count
that each copy steps on its own, and an 8-bit register of the broadcast band)
and 102 bits of frame number, raw bit, size and descriptor that are voted
where they are read. Each state bit costs at least six LUTs in the three
copies (a voter and a next-state LUT in each), and each settings bit at least
one LUT per copy and a voter at each reader, so the lane controller was
expected well above the 450 LUTs of the estimate.

The first synthesis of the whole image (runs/synth-01-first-image.md) gave the
figures below, in which a LUT4 counts as one LUT and a carry or
distributed-RAM cell as two.

==============================================  ======  ========  ======  =====  ========  =====
Unit                                            LUTs    Estimate  FFs     RAMs   Estimate  MULTs
==============================================  ======  ========  ======  =====  ========  =====
Tap receiver and deskew                         1,145   1,760     1,099   0      0         0
Predictor and quantizer, with input FIFO        45,131  25,600    56,532  136    136       104
Entropy coder and bit packer                    10,521  8,800     6,893   24     8         0
Triplicated lane control and voters             12,318  3,600     8,810   0      0         0
Segment packetizer and downlink                 7,979   2,400     2,043   2      4         0
Host, registers, clocks and resets              6,066   1,200     2,897   3      0         0
Top-level glue                                  94      --        23      0      --        0
Total                                           83,254  46,560    78,297  165    148       104
==============================================  ======  ========  ======  =====  ========  =====

With a voter and next-state logic in every copy of the 79 groups of section
10.1, the image first synthesized to 91,201 LUTs (LUT4 plus two for each
carry or distributed-RAM cell) and packed into 99,067 logic cells, 118 % of
the device (runs/synth-04-tmr.md). With the logic that does not depend on a
copy's own vote taken out of the copies, and the carry ends of section 11.5,
it synthesized to 76,330 LUTs and packed into 78,524 logic cells
(runs/synth-05-area.md), of which the copies and votes took 28,667 LUTs,
against 850 a lane that the estimate gives to the lane control, the voters,
the ECC codecs and the scrubber. With the lane's own size counter removed
(runs/lane-races.md) it synthesizes to 75,884 LUTs and 61,739 flip-flops and
packs into 78,176 logic cells, 93.5 %, and at 176 bands to 76,326 LUTs and
78,520 logic cells, 93.9 % (section 14, point 14). The figures of the current image are kept in the run records
under runs/ and in the README.

2 Compression
-------------

2.1 Fixed Configuration
~~~~~~~~~~~~~~~~~~~~~~~

The coder configuration is fixed in the RTL and written in every segment
header. The following table gives every parameter of CCSDS 123.0-B-2 (Low-
Complexity Lossless and Near-Lossless Multispectral and Hyperspectral Image
Compression, sections 4 and 5) with its value.

================================================  =========================  =====================
Parameter                                          Symbol                     Value
================================================  =========================  =====================
Image size                                         NX, NY, NZ                 80, SEG_LINES, NBANDS
Sample type, dynamic range                         D                          unsigned, 14
Sample encoding order                                                         band-interleaved, M = NZ
Prediction bands                                   P                          3
Prediction mode                                                               full
Local sum type                                                                wide neighbor-oriented
Register size                                      R                          32
Weight component resolution                        Omega                      13
Weight update scaling exponent change interval     t_inc                      2^6
Weight update scaling exponent initial, final      nu_min, nu_max             -1, 3
Weight exponent offsets                            varsigma                   all 0 (flag 0)
Weight initialization                                                         default (section 4.6.3.2)
Quantizer fidelity control                                                    absolute error limits only
Absolute error limit assignment                                               band-dependent
Absolute error limit bit depth                     D_A                        6 (limits 0 to 63)
Periodic error limit updating                                                 disabled
Sample representative resolution                   Theta                      0
Damping, offset                                    phi_z, psi_z               0, 0 for every band
Entropy coder                                                                 sample-adaptive
Unary length limit                                 U_max                      18
Initial count exponent                             gamma_0                    1
Rescaling counter size                             gamma_star                 6
Accumulator initialization constant                K                          5 for every band
Output word size                                   B                          8 bytes
Supplementary information tables                                              none
================================================  =========================  =====================

With zero damping and offset the sample representative equals the clipped
quantizer bin center. The weight update scaling exponent
rho(t) = clip(nu_min + floor((t - NX)/t_inc), nu_min, nu_max) + D - Omega then
lies between 0 and 4, so the weight update never shifts left. Weights are 16
bits signed (Omega + 3) and local differences 18 bits signed, so every
dot-product term fits one 18 x 18 multiplier. The default weights are
omega_1 = 7,168, omega_2 = 896 and omega_3 = 112, and the directional weights
start at zero.

2.2 Segment Header
~~~~~~~~~~~~~~~~~~

A segment that is not raw begins with the header of CCSDS 123.0-B-2
(section 5.3), 141 bytes long at 160 bands and 153 bytes at 176 bands. The
following table gives every field at 160 bands. It is the output of
model/header_table.py, which reads the model's header writer. Fields are sent
most significant bit first, and bit offset 0 is the most significant bit of
the first byte. A value of "--" depends on the segment.

==========  ====  ======================================================  ===========  ============================
Bit offset  Bits  Field                                                   Value        Meaning
==========  ====  ======================================================  ===========  ============================
0           8     essential: user-defined data                            --           tap number 0 to 7
8           16    essential: X size                                       80           NX
24          16    essential: Y size                                       64           NY = SEG_LINES
40          16    essential: Z size                                       160          NZ = NBANDS
56          1     essential: sample type                                  0            unsigned
57          1     essential: reserved                                     0
58          1     essential: large dynamic range flag                     0            D <= 16
59          4     essential: dynamic range                                14           D = 14
63          1     essential: sample encoding order                        0            band-interleaved
64          16    essential: sub-frame interleaving depth                 160          M = NZ
80          2     essential: reserved                                     0
82          3     essential: output word size                             0            B = 8 bytes
85          2     essential: entropy coder type                           0            sample-adaptive
87          1     essential: reserved                                     0
88          2     essential: quantizer fidelity control method            1            absolute limits only
90          2     essential: reserved                                     0
92          4     essential: supplementary information table count        0            no tables
96          1     primary: reserved                                       0
97          1     primary: sample representative flag                     0            phi = psi = 0
98          4     primary: number of prediction bands                     3            P = 3
102         1     primary: prediction mode                                0            full
103         1     primary: weight exponent offset flag                    0            all offsets 0
104         2     primary: local sum type                                 0            wide neighbor-oriented
106         6     primary: register size                                  32           R = 32
112         4     primary: weight component resolution                    9            Omega - 4
116         4     primary: weight update change interval                  2            log2(t_inc) - 4
120         4     primary: weight update initial parameter                5            nu_min + 6
124         4     primary: weight update final parameter                  9            nu_max + 6
128         1     primary: weight exponent offset table flag              0            no table
129         1     primary: weight initialization method                   0            default
130         1     primary: weight initialization table flag               0            no table
131         5     primary: weight initialization resolution               0            default method
136         1     error limit update period: reserved                     0
137         1     error limit update period: periodic updating flag       0            not used
138         2     error limit update period: reserved                     0
140         4     error limit update period: update period exponent       0            not used
144         1     absolute error limit: reserved                          0
145         1     absolute error limit: assignment method                 1            band-dependent
146         2     absolute error limit: reserved                          0
148         4     absolute error limit: bit depth                         6            D_A = 6
152         960   absolute error limit: values a_0 to a_159               --           6 bits a band, band 0 first
1112        5     sample-adaptive: unary length limit                     18           U_max = 18
1117        3     sample-adaptive: rescaling counter size                 2            gamma_star - 4
1120        3     sample-adaptive: initial count exponent                 1            gamma_0 = 1
1123        4     sample-adaptive: accumulator initialization constant    5            K = 5
1127        1     sample-adaptive: accumulator initialization table flag  0            no table
==========  ====  ======================================================  ===========  ============================

At 176 bands the Z size and the sub-frame interleaving depth are 176, the
limit values take 1,056 bits, and the five sample-adaptive fields start at bit
offsets 1208, 1213, 1216, 1219 and 1223. With tap 0 and every limit zero the
header at 160 bands is the following byte string.

::

     0  00 00 50 00 40 00 A0 1C 00 A0 00 40 0C 20 92 59
    16  00 00 46 00 00 00 00 00 00 00 00 00 00 00 00 00
    32  ...  (bytes 19 to 138 are the limit values, all zero here)
   128  00 00 00 00 00 00 00 00 00 00 00 92 2A

The body follows the header directly, at bit 1,128 for 160 bands and 1,224
for 176 bands, without alignment. It codes every sample in the order y, x, z.
Zero fill bits after the last codeword make the whole segment a multiple of
8 bytes counted from the first header bit.

2.3 Predictor Pipeline
~~~~~~~~~~~~~~~~~~~~~~

The predictor of a lane (``hsi_predictor``) accepts one sample every 3 core
cycles in band-interleaved order and delivers its mapped quantizer index 21
cycles after ``issue``. The pipeline runs freely with a valid bit per stage.
``issue`` only starts a sample, ``clear`` drops every sample in flight, and
``busy`` is high while any sample is in the pipeline. In raw mode the sample
passes the same pipeline untouched, no memory is read or written for it and
``mapped`` carries the sample in [13:0].

Each sample passes the cycles below. Cycle 0 is the cycle in which ``issue``
is high. Cycles 14 to 16 form the near-lossless loop.

=======  ==============================================================
Cycle    Operation
=======  ==============================================================
0        sample, band, column and row taken
1        row buffer read of N, neighbour store read of W and NW,
         weight exponent rho(t)
2        row buffer read of NE
3        row buffer bank select, decode of W and NW, band-state read
         of beat 0
4        decode of N, band-state read of beat 1, W + NW
5        decode of NE
6        local sum sigma_z(t), decode of beat 0
7        decode of beat 1, directional local differences, local sum
         term
8        directional products, omega_1 sigma_(z-1), limit and
         reciprocal taken
9, 10    partial sums of the dot product, d_(z-3) read in cycle 10
11       local sum term added, limit set to zero at t = 0,
         omega_3 d_(z-3)
12       omega_3 d_(z-3) added, constants of the residual, reciprocal
         product for a prediction clipped low
13       omega_2 d_(z-2), constants of the residual added above bit 14,
         reciprocal product for a prediction clipped high, quotient
         clipped low
14       loop stage 1, omega_2 d_(z-2) added, quotient clipped high
15       loop stage 2
16       loop stage 3, bounds of theta
17       sample representative, first reciprocal product of theta,
         d_(z-1) read
18       central local difference d_z(t) written, prediction error sign,
         row buffer and neighbour words encoded, second reciprocal
         product of theta
19       weight increments, theta, row buffer and neighbour store
         written
20       new weights, mapped index
21       ``mapped_valid``
22       beat 0 word selected
23       beat 0 encoded, beat 1 word selected
24       beat 0 written, beat 1 encoded
25       beat 1 written
=======  ==============================================================

Every block RAM output is registered once more in the fabric before it is
used. The row buffer, whose 14 block RAMs are spread over the die, has a
further register after its bank select, and the band state a second fabric
register and a register after its decoder. Every write is registered after
its SECDED encoder, and the band-state word also ahead of it. The central
local differences of the last four bands are kept in three distributed RAMs
of four words, one for each read, indexed by z mod 4. A band writes its
difference in its cycle 18. At the highest rate this is cycle 15, 12 or 9 of
the next three bands, each before its read in cycle 17, 13 or 10, and the
fourth band after it overwrites the word no earlier than their cycles 27, 24
and 21, so the reads hold at any issue spacing. The values read ride with
the sample to the weight update. One multiplier forms both reciprocal
products of theta, in cycles 17 and 18 of a sample, which no other sample
can claim because samples are at least 3 cycles apart.

2.4 Near-Lossless Loop
~~~~~~~~~~~~~~~~~~~~~~

Within a pixel, band z needs the sample representative of band z - 1. Only
the term of band z - 1 of the dot product lies in the loop. Since
d_(z-1)(t) = 4 s''_(z-1)(t) - sigma_(z-1)(t), the product omega_1 sigma_(z-1)
is formed before the loop, and the loop multiplies omega_1 by s''_(z-1)(t)
alone. Every other term, the offset 2^Omega (sigma_z - 4 s_mid), the rounding
constant and the constants of the residual are summed before the loop into
four accumulators. The loop has exactly three register stages.

Stage 1 forms the sample representative of band z - 1 as the clip of its
predicted sample plus its signed bin offset q (2m + 1), and multiplies it by
omega_1 of band z. The representative is taken from the adder when band
z - 1 left stage 3 in the cycle before, and from a held copy when ``issue``
paused between the two bands.

Stage 2 adds four times the product to each accumulator in parallel. With A
the dot product modulo 2^32, the four sums are as follows for the sample s and
the error limit m.

==========  ===============================================================
Sum         Value and use
==========  ===============================================================
X           A + 2^14 + 4P. Bits [31:14] give the clip of the high-resolution
            predicted sample, s-hat = {~X[28], X[27:15]} and s-tilde =
            {~X[28], X[27:14]} when not clipped
Y_below     A + 2^14 - (s - 8191) 2^15 + 4P, non-negative when the
            residual is negative
Y_neg       A + 2^14 + (8192 - s + m) 2^15 + 4P, bits [29:15] give
            m - Delta for a negative residual
Y_pos       (s + m - 8192) 2^15 + 2^14 - 1 - A - 4P, bits [29:15] give
            Delta + m for a residual of zero or more
==========  ===============================================================

The clip of the prediction is decided from the bits of X alone, with the
wrap of the modulo-2^32 sum included. The prediction is clipped high when X
is at least 2^28, or lies within 2^14 below 2^31 as a signed number. It is
clipped low when X is below -2^28 otherwise. Both candidates for
abs(Delta) + m are multiplied by the reciprocal r_m, each in its own
multiplier, so no decision lies between the adders and the multipliers.

Stage 3 picks the product by the sign of Y_below and shifts it right by k_m,
giving abs(q). When the prediction is clipped, abs(q) is replaced by
floor((16383 - s + m)/(2m + 1)) or floor((s + m)/(2m + 1)), both computed
before the loop. abs(q) is then multiplied by 2m + 1 with the sign of the
residual. The reconstruction add and clip of
stage 1 belong to band z - 1 and were moved there from stage 3, which
otherwise would hold two multipliers and a shift in series.

For t = 0 the weights are forced to zero and the accumulators are loaded so
that s-hat equals s''_(z-1)(0) (8,192 for band 0), and the quantizer uses
m = 0, so q = Delta and s'' = s. The widths of the loop signals are below.

==============================  ======  ========================================
Signal                          Bits    Range
==============================  ======  ========================================
s''_(z-1)                       14      0 to 16,383
omega_1                         16      signed
P = omega_1 s''_(z-1)           31      signed
accumulators, sums              32      modulo 2^32
abs(Delta) + m                  15      0 to 16,446
r_m                             18      32,768 to 64,528
product (abs(Delta) + m) r_m    32      below 2^31
k_m                             5       15 to 22, stored as k_m - 15
abs(q)                          14      0 to 16,383
signed 2m + 1                   8       -127 to 127
q (2m + 1)                      17      signed, magnitude at most 16,446
s-hat                           14      0 to 16,383
==============================  ======  ========================================

2.5 Quantizer Division
~~~~~~~~~~~~~~~~~~~~~~

The quantizer index is q = sgn(Delta) floor((abs(Delta) + m)/(2m + 1)) for t > 0
and q = Delta for t = 0. The division is a multiplication with an 18-bit
reciprocal r_m and a right shift by k_m. For an error limit m the divisor is
d = 2m + 1, k_m = 15 + ceil(log2 d) and r_m = ceil(2^k_m / d). The
predictor holds the 64 pairs in a table built at elaboration, and the band
state stores them with each band's limit. The same division gives the clipped
quotients and the two bounds of theta.

``model/reciprocal.py`` checks, for every m from 0 to 63 and every dividend n
from 0 to 16,383 + m, that (n r_m) >> k_m equals floor(n/d) and that r_m fits
18 bits, which is 1,050,592 dividends. It exits with an error on any mismatch,
and ``--wrong-r M`` replaces r_M by r_M - 1 to show that the check fails.
The model tests (model/tests/test_reciprocal.py) run both cases. Every
dividend of the RTL (abs(Delta) + m, 16,383 - s + m, s + m and the two theta
bounds) lies in the checked range.

2.6 Band State and Row Buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band state holds two 64-bit words per band at address {z, beat}, each
stored with the 72-bit SECDED code of section 3.1. The words are below.

=====  =======  ===========================================================
Beat   Bits     Field
=====  =======  ===========================================================
0      [15:0]   omega_N, weight of the north directional difference
0      [31:16]  omega_W
0      [47:32]  omega_NW
0      [63:48]  omega_1, weight of band z - 1
1      [15:0]   omega_2
1      [31:16]  omega_3
1      [37:32]  error limit m_z
1      [55:38]  reciprocal r_m
1      [58:56]  ceil(log2(2m + 1)), so k_m = 15 + this field
1      [63:59]  zero
=====  =======  ===========================================================

Initialization writes beat 1 with the default omega_2 and omega_3, the limit
and its reciprocal, one band per cycle, three cycles after ``init_valid``.
Beat 0 is not written at initialization. A sample at t = 0 does not read it
and writes the default weights into both beats. A sample reads beat 0 in
cycle 3 (not at t = 0) and beat 1 in cycle 4, and writes them back in cycles
24 and 25. The next sample of the same band comes 3 x NBANDS cycles later at
the highest rate, so its reads follow these writes for NBANDS of 8 or more.
Weights that a sample must not use (all weights at t = 0, omega_1 for z = 0,
omega_2 for z < 2 and omega_3 for z < 3) are cleared in the register after
the decoder.

The row buffer holds the sample representatives s'' of the previous row. A
word holds bands 2i and 2i + 1 of one pixel. The address of pixel x, band z
is x NBANDS/2 + floor(z/2), in seven banks of 1,024 words. A sample with
y > 0 reads its north value at that address in cycle 1 and its north-east
value one pixel on in cycle 2 (not at x = NX - 1). The pair of pixel (x, y)
is written in cycle 19 of the odd band, over the pair of pixel (x, y - 1),
which no later sample of the row reads.

The west value of a pixel is the representative of the previous pixel, and
the north-west value is the north value of the previous pixel. Both are kept
in the neighbour store, a block RAM of one 35-bit word per band with the
SECDED code of the row buffer ([13:0] west, [27:14] north-west). A sample
with x > 0 reads the word of its band in cycle 1. The word enters the row
buffer's last register and is decoded in cycle 3, which no row read uses.
Every coded sample writes the word of its band in cycle 19.

The row buffer, the neighbour store and the band state are built without
logic for a read and a write of the same word in one cycle. No such
collision can occur in normal operation. A row buffer word is read by the
two bands of its pixel and by the pixel before it, all before its write, and
then only in the next row. A neighbour or band-state word is read and
written only by samples of its own band, which are 3 x NBANDS cycles or more
apart, longer than the 18 or 22 cycles between a read and a write, and by
initialization, which never overlaps a sample. The scrub walk writes back
only in cycles in which no sample can read the memory (section 3.4). A
read and a write of one neighbour word in one cycle is reported as a
double-bit error (section 14, point 12). A simulation assertion in the
predictor stops on a read and a write of one row-buffer or band-state word
in one cycle. Every word of the three memories holds the zero codeword
after configuration, which is a valid codeword.

2.7 Sample-Adaptive Coder
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane codes its mapped quantizer indices delta_z(t) with the
sample-adaptive coder of CCSDS 123.0-B-2 (section 5.4.3.2). The sample at
t = 0 of every band is sent as delta in D = 14 bits. Every later sample uses
a code parameter k_z(t) derived from a counter Gamma(t), which depends on t
alone and is shared by all bands, and from an accumulator Sigma_z(t) per band.

The counter starts at Gamma(1) = 2^gamma_0 = 2. It steps at the first band of
every pixel, Gamma(t) = Gamma(t-1) + 1 while Gamma(t-1) < 63, and
Gamma(t) = 32 when Gamma(t-1) = 63. The accumulator of every band starts at
Sigma_z(1) = floor((3 x 2^(K+6) - 49) Gamma(1) / 2^7) = 95. After a sample
is coded the accumulator becomes Sigma_z(t) + delta_z(t), or
floor((Sigma_z(t) + delta_z(t) + 1) / 2) when Gamma(t) = 63.

The code parameter k_z(t) is the largest k <= D - 2 = 12 with
Gamma(t) 2^k <= Sigma_z(t) + floor(49 Gamma(t) / 2^7), and 0 when even k = 1
fails. With u = floor(delta / 2^k), a value u < U_max = 18 is sent as u
zeros, a one and the k low bits of delta. Otherwise 18 zeros and delta in 14
bits are sent. A codeword is therefore 1 to 32 bits long.

Sigma_z(t) never exceeds Gamma(t) (2^D - 1), so it stays below 1,032,130. The
coder computes in the widths below.

=====================================  ======  ==================================
Quantity                               Bits    Range
=====================================  ======  ==================================
Mapped index delta                     14      0 to 16,383
Counter Gamma                          6       2 to 63
Accumulator arithmetic                 20      0 to 1,048,513
Accumulator memory word                24      upper 4 bits zero, 30 with SECDED
Code parameter k                       4       0 to 12
Codeword                               1..32   value at most 14 bits wide
=====================================  ======  ==================================

The coder reads a band's accumulator when the band's sample enters and writes
the updated value five cycles later. The same band returns at least
3 x NBANDS cycles later, so no bypass is needed. The word is not read at
t = 0 or t = 1, where the initial value is used. Every read is followed by a
write of the value updated from the corrected word.

The header writer starts at ``start``. The error limits arrive as the NBANDS
init entries, one per cycle, and wait in a queue of eight while the constant
fields are written. The header is complete four cycles after the last init
entry. The first mapped value follows the last init entry, and the coder
pipeline takes seven cycles, so the first codeword reaches the packer after
the header.

2.8 Packing and Output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Header fields, codewords and raw samples enter the packer as a value of at
most 14 bits with a length of up to 32 bits, the bits above the value being
zeros. The packer takes one of them per cycle and fills 64-bit words from
the most significant bit, so the first bit of a segment is bit 63 of its
first word. A full word is written into the output FIFO. When a segment
closes, the last word is completed with zeros.

The output FIFO holds 512 words of 64 data bits and 8 check bits. It is read
first-word-fall-through. ``out_valid`` and the corrected ``out_data`` show
the oldest word, and ``out_pop`` removes it. The pop moves only a two-word
output stage, and the read pipeline behind it advances from registered
state, so the packetizer's pop reaches no RAM address. Four words beyond the
512 can wait in the read pipeline and the output stage. ``fifo_free``
reports 512 minus the words held in the RAM. A word that arrives while the
RAM is full is dropped, and ``overflow`` is pulsed once for it.

The FIFO state is a 9-bit read pointer, a 10-bit count of the committed
words behind it and a store flag for the word in the write register. A word
is committed in the cycle after its store, so the read side never reads an
address in the cycle it is written. The RAM is full when the count and the
store flag make 512, and the store address is the read pointer plus the
count, formed once beside the RAM. These 20 bits are triplicated (section
10.1).

2.9 Segment Close and Size Limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A segment closes after the value marked ``mapped_last``, or at a ``flush``
request. Every value accepted before either is coded, mapped values that
follow are ignored until the next ``start``, and the last word is completed
with zeros. ``seg_words`` counts the words of the segment written into the
FIFO from ``start`` on, header included. ``seg_done`` is pulsed in the first
cycle in which the last word is stored in the FIFO, when the count is final.
A flush while the header is being written lets the constant fields and the
error limits already received be written, and then closes the segment. A
flush is ignored while no segment is open and once the segment has begun to
close, after ``mapped_last`` or an earlier flush.

The size limit is SIZE_LIMIT / 8 words, latched at ``start``. Bytes below a
whole word are dropped from it, and a SIZE_LIMIT of 4 MiB or more gives the
largest word limit, 524,287. A word that would make the segment longer than
the limit is not written, ``limit_hit`` is asserted until the next
``start``, and the lane truncates the segment with cause 3. ``seg_done`` then
reports exactly the word limit. Words dropped by the size limit or by an
overflow are never counted in ``seg_words``.

``clear`` abandons the open segment as a reset does, without ``seg_done``.
Words already written stay in the output FIFO, and ``seg_words`` keeps their
count until the next ``start``, a word written in the cycle of the clear
included. Once a segment has begun to close, the next ``start`` waits for
its ``seg_done``.

2.10 Raw Mode
~~~~~~~~~~~~~

CAMERA_MODE bit 0 selects raw mode for a whole segment. A raw segment carries
no CCSDS header. Its body is the segment's samples in arrival order, 14 bits
each, most significant bit first, packed without gaps and padded with zeros
to a multiple of 64 bits. Raw segments use the same packets, trailer and size
limit.

3 Memory Words and SECDED
-------------------------

3.1 Code
~~~~~~~~

Every block RAM word is protected by an extended Hamming code. For k data bits
the code uses r Hamming check bits, the smallest r with 2^r >= k + r + 1, and
one overall parity bit. The data bits take the codeword positions 1 to k + r
that are not powers of two, in increasing order, data bit 0 at position 3.
Check bit j is the XOR of the data bits whose position has bit j set. The
overall parity bit is the XOR of every data and check bit. A stored word is
{parity, check[r-1:0], data[k-1:0]}.

On read the syndrome is the XOR of the stored and the recomputed check bits.
The decoder output is given below.

=============  ========================  ========================================
Syndrome       Overall parity            Result
=============  ========================  ========================================
0              even                      clean
0 to k + r     odd                       single error, corrected
above k + r    odd                       double error
nonzero        even                      double error
=============  ========================  ========================================

The modules are ``hsi_secded_enc`` and ``hsi_secded_dec`` with the parameter
``DATA``. The widths used are below. The check bits include the parity bit.

==========  ============  ==========  ====================================
Data bits   Check bits    Word bits   Used in
==========  ============  ==========  ====================================
8           5             13          band table
24          6             30          coder accumulators
28          7             35          row buffer, neighbour store
29          7             36          input FIFO
30          7             37          read-ahead words of a lane
64          8             72          band state, output and packet FIFO
==========  ============  ==========  ====================================

3.2 Words
~~~~~~~~~

The memories of a lane, the packetizer and the register file hold the
following words. Data bit 0 is the least significant bit of the data field.

==============  =====  ==================================================================
Memory          Data   Data field
==============  =====  ==================================================================
Input FIFO      29     bit 28 line-header flag. Sample word: [13:0] sample of the lower
                       band, [27:14] sample of the next band. Header word: [25:0] frame
                       number, [26] previous line of this tap ended abnormally,
                       [27] receiver settings applied since the previous header word
Row buffer      28     [13:0] s'' of band 2i, [27:14] s'' of band 2i + 1
Neighbour       28     [13:0] s'' of band z at the last pixel, [27:14] its north value
Band state      64     two beats per band (section 2.6)
Accumulator     24     coder accumulator of one band, [23:20] zero
Output FIFO     64     eight bytes of the coded segment, first byte in [63:56]
Packet FIFO     64     eight bytes of a packet, first byte in [63:56]
Band table      8      [5:0] error limit, [7:6] zero
==============  =====  ==================================================================

3.3 Correction and Write-Back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every block RAM read passes a SECDED decoder, and the corrected data is used.
A single-bit error read by a functional port is counted in LANE_STATUS, and a
double-bit error read for the open segment is a fault with cause 2 (cause 7
in the packet FIFO). The functional write-back rules of each memory are
below. The scrub walks of section 3.4 add to them.

==============  ==========================================================
Memory          Functional read and write-back
==============  ==========================================================
Input FIFO      The head word is read once. A head word with a single
                error is written back corrected before it is offered,
                while it lies in the occupied window, which the write side
                cannot touch.
Row buffer      No write-back. Every word read in a segment was written
                earlier in the same segment (the first row reads nothing).
                A word read with a double error is checked again by the
                walk at once.
Neighbour       No write-back. Every word read was written by the previous
                pixel (x = 0 reads nothing) and is rewritten by the sample
                that reads it.
Band state      No write-back. Beat 1 is written at segment start and beat
                0 at t = 0, before either is read, and both are rewritten
                by the sample that reads them.
Accumulators    Each read is followed by a write of the updated value from
                the corrected word, once per pixel while coding. The words
                are not read before t = 2.
Output FIFO     Each word is decoded once, on its way out. No write-back.
Packet FIFO     Each word is read once, within about 1,100 tx_sclk cycles
                of being written while the tx side runs. No write-back.
Band table      Read with a bitwise vote of the three copies (section 7.6).
==============  ==========================================================

3.4 Scrub Walks
~~~~~~~~~~~~~~~

The input FIFO, the accumulators, the output FIFO, the packet FIFO and the
band table each have a scrub walk, a small state machine beside the memory
that reads one address at a time in cycles that the functional ports leave
free. One walk serves the row buffer, the neighbour store and the band
state of each predictor. A walk never delays a functional access. It writes a corrected word
back only into a word that no functional port can write between the walk's
read and its write, and a functional write to the same address in that
interval cancels the write-back, so the functional write always wins. A
reset of its side restarts a walk at address 0, and the input FIFO walk also
stops while its read side is not running. After the last address a walk
starts again at address 0 and gives a one-cycle pass pulse (``scrub_pass``),
which is the coverage count for verification.

Every walk is triplicated (section 10.1). Each copy holds the walk's step,
address and flags, votes the three copies itself and forms its own next
state from that vote. The memory port takes the vote of the three copies'
read and write requests, and the registers that hold the word under check
follow the vote of the three states. The steps are one-hot, and a step code
that is not one-hot returns the walk to IDLE at the same address, so no
upset can park a walk. A write-back needs the fix flag, which only the check
step of the same address can leave set, and only for a single error in an
occupied word that no cancel has hit.

The input FIFO walk copies hold the walk address as its offset from the read
pointer, which falls by one at every pop, so the address itself stays put.
The port adds the voted offset to the read pointer. A word found outside the
occupied window at the read is marked in the cancel flag, which takes the
place of an occupancy flag.

The output FIFO walk holds its address as an offset from the read pointer.
The offset falls by one with every read issue, so the address stays put
while the FIFO drains, and the memory port forms the address once as the
sum of the two votes. A word is occupied while its offset is below the count
of committed words. This walk has no separate cancel or occupancy flag. Its
fix flag is set in the read cycle of an occupied word, cleared in any later
cycle in which the word is no longer occupied, and kept by the check step
only for a single error. A store to the word always clears it first,
because the word must be read and freed before it can be stored again. The
coder unit testbench (case ecc-free) flips one bit in a free output FIFO
word every 500 to 1,500 cycles of a segment under a stalling reader and
fails on any error pulse, which a write-back of a free word would give.

The accumulator walk has no step register. Its copies hold the address and
the walk flags of coder stages 1 to 5, the fix flag being that of stage 5.
The read slot (no arriving sample, no coded segment open and no restart)
depends on the lane inputs alone and is decoded once beside the copies. The
last band steps to band 0, and an address above it steps back into the band
range.

Errors found by the walks of the input FIFO, the accumulators and the band
table are not counted or reported, because a free or dead word is not data
and the functional read of a live word reports its own errors. A live word
that one of these walks has already corrected reads clean, so its error is
never counted in LANE_STATUS. The output FIFO walk writes back only live
words, and each write-back pulses the coder's ``ecc_single`` one cycle
later. The word then reads clean, so the error is counted once. The
write-back waits for a cycle without a read issue, so a word never leaves in
its own write-back cycle. Each packet FIFO write-back pulses the packetizer's
``ecc_corrected`` in the same way, and the tx side then reads the word clean.
The rules of each memory are below.

==============  =========  ==============================================================
Memory          Clock      Walk and write-back
==============  =========  ==============================================================
Input FIFO      core       Reads the 1,024 addresses on the core port in cycles without
                           a head fetch or head write-back. Writes back a single error
                           only inside the occupied window, taken from the write
                           pointer seen before the read. A word is in the window when
                           its distance from the read pointer, modulo 1,024, is below
                           the number of words written and not yet popped. A pop or
                           head write-back of the address before the write-back cycle
                           cancels it. Free words are read but never written back.
Output FIFO     core       Reads the 512 addresses in cycles without a read issue, and
                           recomputes the check bits in a cycle without a store. A word
                           waiting in the RAM output register is first moved to a
                           holding register, so a stalled reader never stops the walk.
                           A failed data bit is found by shifting a one up a 64-bit
                           register, one codeword position per cycle. Writes back,
                           in a cycle without a store or a read issue, only a word that
                           stayed occupied from its read to the write-back.
Accumulators    core       Reads one band in every cycle without an arriving sample
                           while no coded sample is in stages 1 to 5 of the coder (raw
                           mode, between lines and segments). The band passes down the
                           coder pipeline with a zero delta and no rescaling, so a
                           corrected word returns through the functional write. Writes
                           back only a word with a single error. A coded sample that
                           arrives cancels every write-back in flight.
Packet FIFO     core       Reads the 512 addresses on the core port in cycles without a
                           packet write, recomputes the check bits with an encoder of
                           its own and finds a failed data bit as the output FIFO walk
                           does. Writes back, in a cycle without a packet write, only a
                           word between the tx read pointer seen in the core domain and
                           the write pointer, and at least 16 words ahead of that read
                           pointer. A packet write to the address, the read pointer
                           coming within 16 words, or a tx reset before the write-back
                           cycle cancels it.
Band table      core       Reads the 2 x NBANDS used words of each copy in cycles that
                           the other users leave free. Writes the corrected word back
                           to all three copies when a copy differs from the vote or the
                           voted word has a single error, never to the word that the
                           broadcast reads in the same cycle. Any write on the port
                           between the read and the write-back cancels it. A voted
                           word with a double error is left for the host to rewrite.
Predictor       core       Reads the 80 x NBANDS/2 row-buffer words, the NBANDS
memories                   neighbour words and the 2 x NBANDS band-state words in turn,
                           one word a step, in a cycle without a sample read of that
                           memory and whose decoder cycle no sample needs. Writes back
                           the corrected word after a single error and the zero
                           codeword after a double error, in a cycle without a sample
                           write in the write pipeline or in the cycle before, and
                           without a sample that reads the memory in the cycle of the
                           write (an issue or a sample in stage 1 for the row buffer,
                           an issue for the neighbour store, a sample in stage 1 or 2
                           for the band state). Any write to the word from the read
                           request on cancels the check and the write-back.
==============  =========  ==============================================================

A read and a write-back of the same word in one cycle can occur in the
input FIFO (pop). Both versions of the word decode to the same data, and a
freed input FIFO address is seen by the write side only after the pointer
crossing, so the write-back is kept. The output FIFO walk waits for a cycle
without a read issue instead. In the predictor memories a walk read can meet a sample's write of the same word.
The word read is then not defined, so the write cancels the step.

The packet FIFO is the one memory whose walk writes a word that another
clock reads. The read pointer seen in the core domain comes through four
core register stages and lags the tx side by at most 5 core cycles and one
tx_sclk cycle, about 77 ns with the write-back cycle. In that time the tx
side reads at most 8 words (one per tx_sclk cycle at the most), so a
write-back at least 16 words ahead of the seen pointer never meets a tx read
of its word. The walk's read and write-back take the core port, which makes
the memory a true dual-port RAM of 18-bit words, four DP16KD instead of the
two of a 36-bit simple dual-port RAM.

An input FIFO step takes four cycles (read, fetch, check and one spare
cycle), an output FIFO step five (read, fetch, check-bit recompute, syndrome
and check), a packet FIFO step five as well, and a predictor step eight
(idle, read request, five cycles for the port register, the read, the two
fabric registers and the decoder, and the check). The accumulator walk reads
one band per free cycle and its steps overlap in the coder pipeline. The
walk period is the number of steps times the step length, plus the cycles
that the functional port takes from the walk. A segment lasts
64 x 46,875 = 3,000,000 core cycles. The bounds are below, without
write-backs.

===============  ======  =====  ==================================  ================  ===============
Memory           Words   Step   Cycles taken by the function        Bound (cycles)    Walks/segment
===============  ======  =====  ==================================  ================  ===============
Input FIFO       1,024   4      at most 1 per step (head fetch)     5,120 core        >= 420
Output FIFO      512     5      reads and stores, 516 + W/3         4,614 core        >= 650
Accumulators     160     1      1 in 3 (raw samples)                240 core          raw: >= 12,500
Packet FIFO      512     5      packet writes, 512 + 0.652 T        8,830 core        >= 339
Predictor        6,880   8      every cycle of a line at the        55,040 core       >= 9
                                highest rate                        (idle)
===============  ======  =====  ==================================  ================  ===============

The input FIFO walk counts only cycles in which the FIFO holds a word. At
160 bands it holds one for at least the 448 us of each line's transmission,
33,600 core cycles, which gives at least 6 walks per line and 420 per
segment. The output FIFO bound takes the highest coded rate, one 64-bit word
per 6 cycles (32 bits per sample). The accumulator bound takes raw samples at
the highest rate, one every 3 cycles, and is 264 cycles at 176 bands. While
coded samples arrive the accumulators are not walked, and every band is
rewritten once per pixel (480 core cycles at 160 bands). Between lines and
segments the accumulator walk takes NBANDS cycles. A data packet of 65 words
leaves in 133 tx_sclk cycles, 99.75 core cycles, so packet writes take at
most 65/99.75 = 0.652 of the cycles of a period T, plus the 512 words that
the FIFO can take ahead of the link. With T = 512 x 5 + 512 + 0.652 T the
packet FIFO walk period is at most 8,830 core cycles (118 us).

The predictor walk visits 6,400 + 160 + 320 = 6,880 words at 160 bands. Its
bound counts only the cycles in which no sample is issued, because from the
second row on a coded line at the highest rate takes the row decoder in every
cycle, and the walk then waits at its word. A line leaves at least
46,875 - 38,400 = 8,475 such cycles, so a walk needs at most 6.5 line gaps
and a segment holds at least 9 walks. At 176 bands the walk visits 7,568
words in 60,544 cycles, at most 13.1 gaps of 4,635 cycles, which gives at
least 4 walks per segment. While coded samples arrive, every word of the
three memories is also rewritten by the samples once per line. Raw samples
leave the walk most cycles, and the raw case of the unit testbench completes
4 walks in the 307,200 issue cycles of its two segments.

A write-back adds one cycle to an input FIFO step, and more while the walk
waits for a cycle that the head leaves free. In the output FIFO a write-back
adds one cycle for a check or parity bit and up to 70 cycles for a data bit,
which the shifted one reaches one position per cycle, and the write-back
waits for a cycle without a store or a read issue. A packet FIFO write-back
adds two cycles (the corrected word is registered before the port) and the
same seek, and
waits for a cycle without a packet write. Accumulator write-backs add no
cycles. A predictor write-back adds at least two cycles.

The walks have no ports. Testbenches count their passes and write-backs by
hierarchical name through the signals below, which carry no load in the
netlist and are removed by synthesis.

==========================  ===================  ========  ==============================
Module                      Signal               Clock     Pulse
==========================  ===================  ========  ==============================
``hsi_in_fifo``             ``scrub_pass``       rd_clk    walk passed address 1,023
``hsi_in_fifo``             ``scrub_corrected``  rd_clk    write-back made
``hsi_coder_fifo``          ``scrub_pass``       clk       walk passed address 511
``hsi_coder_fifo``          ``scrub_corrected``  clk       write-back made
``hsi_coder_adapt``         ``scrub_pass``       clk       walk passed band NBANDS - 1
``hsi_coder_adapt``         ``scrub_corrected``  clk       write-back made
``hsi_pkt_ram``             ``scrub_pass``       wr_clk    walk passed address 511
``hsi_pkt_ram``             ``scrub_corrected``  wr_clk    write-back made
``hsi_predictor``           ``scrub_pass``       clk       walk left the last band-state
                                                           word
``hsi_predictor``           ``scrub_corrected``  clk       write-back made
==========================  ===================  ========  ==============================

Every walk is triplicated (section 10.1).


4 Sensor Interface
------------------

4.1 Line Format
~~~~~~~~~~~~~~~

The sensor interface is an assumed interface of the focal-plane electronics.
The sensor forwards a 200 MHz clock and sends every tap and the line-sync pair
at 400 Mb/s, double data rate, as 14-bit words, most significant bit first.

Between lines every tap sends the training word 0x3F80. A line on a tap is
the start-of-line word 0x007F followed by 80 x NBANDS samples, band-interleaved
by pixel, after which the training word resumes. The line-sync pair rises
between 8 and 64 bit periods before the first bit of every tap's start-of-line
word, stays high for at least 16 bit periods and falls before the last sample
of the line. The line period is 625 us.

4.2 Receiver
~~~~~~~~~~~~

Every tap pad drives a DELAYF and then an IDDRX2F clocked by rx_eclk and
rx_sclk. The line-sync pad drives an IDDRX2F without a delay. An IDDRX2F
delivers four bits per rx_sclk cycle, Q0 being the earliest (ECP5 and
ECP5-5G High-Speed I/O Interface, DDR software primitives). A gearbox in the
fabric assembles 14-bit words, most significant bit first, so words complete
3 and 4 rx_sclk cycles apart in turn. The gearbox keeps up to 18 bits. A slip
makes it read one bit a second time, which moves the word boundary by one
bit, and fourteen slips visit every boundary.

A tap that is not locked slips on every word that is not the training word.
It is locked after four consecutive training words. A locked tap in blanking
accepts the start-of-line word and slips and unlocks on any other word that
is not the training word. An unlocked tap also slips on the start-of-line
word, because that word is the training word rotated by seven bits, and a tap
whose boundary is seven bits off would otherwise never lock. Each lane has
the line states below.

========  =================================  ==========================================
State     Meaning                            Left when
========  =================================  ==========================================
HUNT      tap not locked                     four training words (to BLANK), a setting
                                             is applied (to LOAD)
BLANK     locked, between lines              start-of-line word (to LINE, or to SKIP
                                             without settings), other non-training
                                             word (to HUNT), a setting (to LOAD)
LINE      line written to the FIFO           last sample (to TAIL), line-sync rise
                                             (to BLANK), write refused (to SKIP)
SKIP      line counted, not written          last sample (to TAIL), line-sync rise
                                             (to BLANK)
TAIL      word after the last sample         training word (to BLANK, or to LOAD),
                                             other word (to HUNT)
LOAD      delay line loaded with tap 0       after 4 cycles (to APPLY)
APPLY     delay line moved and settling      sequence done (to HUNT)
========  =================================  ==========================================

A line-sync rise while the lane is in LINE ends the line early (short line),
and the FIFO keeps what was written. A word other than the training word after
the last sample (long line) unlocks the tap. A write that the FIFO refuses
ends the line, and the rest of it is counted but not written. Each of the
three cases sets the abnormal-end bit of the lane's next header word.

The line-sync level changes only on four equal bits of the new value, so a
one-bit glitch neither counts a line nor ends one. A rise is detected at most
7 bit periods after the edge, ahead of any start-of-line word. The line-sync
level, its rise and a single frame counter are held in three copies in the
rx domain, which count the rises. The counter is set to all ones only at
power-on and keeps its value through an rx reset. An rx reset sets a restart
flag instead, and the first rise after it moves the counter to the next
multiple of SEG_LINES, (count OR (SEG_LINES - 1)) + 1. The first line sync
after power-on is therefore frame 0, and frame and segment numbers never
repeat. At a start-of-line word each lane writes a header word with the
counter value into its input FIFO, then the line's samples in pairs, one
word every 7 rx_sclk cycles at most. The header word's flags are cleared
when the FIFO accepts it and kept when the FIFO refuses it, and an rx reset
clears them.

The rise and the three counts are read by all eight lanes, which lie across
the die. Each lane votes them itself and takes the rise, with its tap's four
bits and the sensor-idle flag, into a register of its own (``hsi_copy_reg``,
which keeps its hierarchy so that synthesis does not merge the eight
copies), so a rise keeps its place in the lane's bit stream and reaches the
line states one rx_sclk cycle later.

The line phase, the count of training words and sequence cycles, the quad
count of the delay sequence, the pair phase, the header flags and the rx
side of the setting handshake with the applied value of each lane are held
in three copies (``hsi_rx_line_copy``). Each copy votes the three and forms
its own next state. The gearbox and the FIFO words, the sample count, the
DELAYF pins and the acknowledge toggle each take a vote of their own, and
the acknowledge of each copy crosses to the core alone and is voted there.
The training and start-of-line compares are formed once in the gearbox,
valid only with a word, and reach the copies unvoted like the tap bits. The
shared count rests at zero outside HUNT, LOAD and APPLY, so a lane enters
HUNT with no training word counted. The IDDRX2F outputs, the gearbox, the
input register, the sample count, the sensor-idle count and the FIFO words
are single. An upset in the gearbox or the FIFO words spoils at most the line
it hits.

The sample count of a lane counts down from 80 x NBANDS - 2 in LINE and
SKIP, one step a word, and is loaded again in every other phase from the
lane's own vote of the phase. Its sign bit marks the last sample, which
ends the line in the copies. An upset of the count moves the end of the line
it hits. A line that ends early is short, and the tap hunts through the
rest of it. A line that ends late is long up to the following line sync.
Either way the lane controller truncates the segment (section 9.2). Only a
long last line of a segment passes unflagged, and its samples are then intact,
because the extra words are discarded in HUNT. The pair phase (which sample
of a pair is due) stays in the copies, because an upset of it alone would
shift every later pair of the line without changing its length.

4.3 Receiver Settings
~~~~~~~~~~~~~~~~~~~~~

LANE_DELAY i sets the DELAYF of tap i. The value crosses from core to rx_sclk
by a toggle handshake. The core side holds the value and toggles a request,
and the rx side applies the value and returns the request toggle as
acknowledge. The core sends again only after the acknowledge, and it sends
whenever the register differs from the value last sent, after every core
reset, and after every rx reset, which the rx side signals with a toggle of
its own. Toggles and held values are cleared only at configuration. A request
is applied at one of these points, so that no accepted line ever sees the
delay line move:

- in TAIL, at the training word that ends a line normally;
- in HUNT at any time, and in BLANK while the lane has applied no setting
  since its last reset;
- in BLANK while the line sync has been absent for 2^17 rx_sclk cycles
  (1.31 ms).

Applying drives LOADN low for the 4 cycles of LOAD, which loads tap 0, then
gives one MOVE pulse per tap in steps of 4 cycles and waits 16 cycles, at
most 528 rx_sclk cycles (5.3 us) for a value of 127. LOAD loads the quad
count with the value, and APPLY counts it down at the end of every quad of
4 cycles. MOVE is high in the first two cycles of every quad with a positive
count, and the sequence ends in the last cycle of the quad at -3, which is
cycle 4 x value + 19. The value is read from the held core register in
every step, because the core does not change it while its request is
pending. In the last cycle the acknowledge toggles and the applied value
takes the value, and the change flag is set when they differed. The count
is decremented without a carry chain and meets only compares with
constants.
The tap then hunts the word boundary again. After an rx reset a lane writes
no header word until a setting sent after the reset, or one still pending
from before it, has been applied, and lines that arrive before are counted
in SKIP. The header word
after an applied change of value carries bit 27, and the lane pulses
``settings_changed`` in the core domain, which sets the settings status bit
of the open segment. A change applied while no segment is open marks no
segment, and bit 27 of a segment's first header word is not read. An
unchanged value resent after a reset counts as no change.

4.4 Input FIFO
~~~~~~~~~~~~~~

The input FIFO of a lane holds 1,024 words of 36 bits in two DP16KD of
1,024 x 18, written on rx_sclk and read on the core clock. Pointers are 11
bits and cross in Gray code through two-flop synchronizers. The Gray code of
each pointer copy is registered from that copy's next binary pointer. Both
ports write, because the core side writes the corrected head word back. The
core side presents the head word first-word-fall-through (``rd_valid``,
``rd_data``, ``rd_pop``). Its timing is below.

========================  =========================================
Quantity                  Value
========================  =========================================
Pop to next word valid    4 core cycles, 5 after a corrected word
Read rate                 one word per 4 core cycles at most
Write rate                one word per rx_sclk cycle
========================  =========================================

The two sides form one reset unit. Each side has a state that the other side
samples through a two-flop synchronizer. The states are Gray coded, so the
other side never samples a state that was not taken, and an asynchronous
reset clears only the upper bit.

========  ======  ===========================================================
State     Code    Meaning
========  ======  ===========================================================
HOLD      00      pointers frozen, port closed
CLEAR     01      pointers zero, own reset may still be asserted
READY     11      pointers zero, own reset released
RUN       10      port open
========  ======  ===========================================================

A side goes from RUN to HOLD on its own reset, or when it sees the other side
in HOLD or CLEAR. It goes from HOLD to CLEAR, setting its pointers to zero,
once it sees the other side not in RUN, so that no side ever shows a running
partner a pointer jump. It goes from CLEAR to READY when its own reset is
released, and from READY to RUN once it sees the other side in READY or RUN.
Both pointers are therefore zero until both sides are out of reset. A reset
of either side has the following effects:

- ``wr_ready`` and ``rd_valid`` are low in every cycle in which the side's own
  reset is asserted and in the first cycle after it, and from at most four
  cycles after the other side's reset is asserted until both sides run again;
- words in the FIFO are discarded, except that the read side may still pop,
  in order, the words it sees within those four cycles, which were written
  before the reset and are complete;
- after the restart, words are accepted but dropped up to the first header
  word;
- a read side that is running when it sees the write side leave RUN pulses
  ``reset_fault`` once (cause 6), and a reset of the read side raises no
  fault.

5 Lane Control
--------------

5.1 Segment Sequence
~~~~~~~~~~~~~~~~~~~~

The lane controller (``hsi_lane_ctrl``) owns the segment sequence, the sample
position, the issue pacing, the initialization sequence and the fault
handling of a lane. A segment passes through the phases below.

==========  ==============================================================  =====================================
Phase       Action                                                          Next phase
==========  ==============================================================  =====================================
HUNT        pops and discards every input word                              REQUEST at a header word whose frame
                                                                            number is a multiple of SEG_LINES,
                                                                            read without a double-bit error
                                                                            while ``sensor_lost`` and
                                                                            ``sync_missing`` are low
REQUEST     holds ``seg_request`` with that frame number                    LATCH at ``seg_grant``
LATCH       latches the active mode, size limit and time stamp, clears      START, after one cycle
            the position and the status
START       pulses ``start`` to the coder once the predictor is idle and    INIT
            the output FIFO has at least 64 free words
INIT        forwards NBANDS consecutive broadcast entries from band 0       RUN after band NBANDS - 1
RUN         takes a header word at each line start and issues the samples   CLOSE after the last sample, which
                                                                            carries ``last``
CLOSE       waits for ``seg_done``                                          PUSH
PUSH        passes the descriptor to the packetizer once the previous one   HUNT
            has been taken
==========  ==============================================================  =====================================

The controller waits in HUNT while no segment is open, so that phase has no
time-out. The line that follows a completed segment carries the next boundary
frame number, so the controller leaves HUNT again at once and no line is lost
between two segments. ``open_valid`` is high from LATCH until the descriptor
has been passed on, and ``open_frame`` then holds the segment's first frame
number. ``segment_sent`` pulses once per descriptor.

5.2 Sample Issue
~~~~~~~~~~~~~~~~

An input sample word holds two bands of one pixel. The lower band is issued
first, and the word is popped with the upper band. Because the input FIFO
shows its next word 4 cycles after a pop and the next issue comes 3 cycles
after it, the lane holds up to two words ahead of the controller in a
read-ahead register pair. A word's double-bit flag travels with it and
reaches the controller when that word is popped. In RUN a sample is issued
when all of the following hold:

- at least 3 cycles have passed since the previous issue;
- a sample word is at the head of the input FIFO;
- the output FIFO has at least 32 free words.

The position counters run over band, column and row in that order. Before the
first sample of rows 1 to SEG_LINES - 1 the controller expects a header word
whose frame number is the segment's first frame plus the row, with the
abnormal-end bit clear.

Each controller copy keeps the number of held words and the pending pop
(section 10.1). The pair moves in the cycle after a pop, and no word is
offered in that cycle, so the first sample after a line header issues two
cycles after the header's pop at the earliest. Each held word is stored with
the SECDED code of 30 data bits (the word and its double-bit flag) and
decoded at the head. A single error is corrected and counted in LANE_STATUS
once, in the cycle after the word's pop. A double error is charged as a
double-bit error of the input FIFO.

A sample gives at most 32 coded bits, so 32 free words hold 64 samples in
flight and the last partial word. The controller copies take both room
tests into registers, so they see the free count of the previous cycle,
which can be one word high. The latency from ``issue`` to the output FIFO
write must therefore stay below 174 cycles. The 64 words required at
START cover the segment header, fewer than 20 words at 176 bands, plus the
same 32 words.

5.3 Lane Controller to Predictor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The units of a lane meet at the following core-domain streams. A stream
transfers a word in every cycle in which its valid is high.

================  =====  ===================================================
Signal            Bits   Meaning
================  =====  ===================================================
issue             1      a sample enters, at most one every 3 cycles
sample            14     the sample
band              8      z
column            7      x
row               6      y within the segment
last              1      last sample of the segment
raw               1      raw mode for the whole segment
init_valid        1      band-table entry for segment initialization
init_band         8      z of that entry
init_limit        6      error limit m_z
clear             1      abandon every sample in flight
================  =====  ===================================================

Initialization presents every band exactly once, in increasing order, before
the first issue of a segment, and never while samples are in flight.

5.4 Predictor to Coder
~~~~~~~~~~~~~~~~~~~~~~

The predictor passes its results to the coder on the stream below.

================  =====  ===================================================
Signal            Bits   Meaning
================  =====  ===================================================
mapped_valid      1      one mapped quantizer index, or a raw sample
mapped            16     delta_z(t), or the raw sample in [13:0]
mapped_band       8      z
mapped_first      1      t = 0, coded with D bits
mapped_last       1      last sample of the segment
================  =====  ===================================================

The coder also receives ``start``, the init entries to build the header,
``raw`` and the word limit at ``start``, ``clear``, and a ``flush`` request
that pads the body and closes the segment early.

5.5 Segment Descriptor
~~~~~~~~~~~~~~~~~~~~~~

Segment ends never depend on RAM contents. The lane controller passes each
closed segment to the packetizer as a descriptor (``hsi_pkg::seg_desc_t``),
whose fields are below.

============  =====  ==========================================================
Field         Bits   Content
============  =====  ==========================================================
words         19     ``seg_words`` at ``seg_done`` or after a coder time-out,
                     zero when the coder was never started
frame         26     frame number of the segment's first line
time_stamp    64     time stamp latched in LATCH
mode          8      CAMERA_MODE latched in LATCH
status        3      [0] truncated, [1] settings changed, [2] size unknown
cause         8      cause bits of the segment (section 9)
lines         7      completed rows, plus one when a row was started
samples       20     samples issued, every one of which reached the coder
============  =====  ==========================================================

After a size-limit truncation the samples field counts every sample handed to
the coder, including those whose codewords fell beyond the limit.

The words, frame, status and cause fields are held in each controller copy
and voted by the packetizer's voter, because the words frame the packets and
the frame labels the segment. The time stamp, mode, lines and samples only
inform the trailer of their own segment, so they are held once beside the
copies and loaded in the cycle after the push (section 10.1). The lines and
samples are formed there from the voted position of the last issue, which is
the position of the segment's end. The init entries step the band count in
INIT, so a cut in INIT clears it, and a segment cut before its first issue
has zero lines and samples.

The descriptor of a segment is presented only after every word of the
segment is in the output FIFO, and no word of the next segment enters the
FIFO before it is presented. A pop lowers the output FIFO level seen by the
packetizer one or two cycles later.

``desc_pop`` and ``packet_double`` are votes of registers in the
packetizer's core copies, set a cycle after the decision, so no packetizer
decision reaches a lane in its own cycle. Each controller copy takes both
into a register of its own before they act on its phase and descriptor. Only
the copy's shown flag, whose vote is ``desc_valid``, reads the arriving pop
directly. ``desc_valid`` is therefore low in the two cycles after
``desc_pop``, and a descriptor pushed in reply is shown from the third cycle
after ``desc_pop`` at the earliest, once its time stamp has been taken. The
packetizer hides the descriptor of a lane that it closed in the previous
cycle, so it never acts on a descriptor that it has popped.

A pop that arrives in the cycle of a time-out push (section 9.3) or in the
cycle after it belonged to the descriptor that the push replaced, and is
dropped. A ``packet_double`` pulse acts two cycles after the damaged
packet's acknowledgement, so a segment that reaches PUSH in between is not
truncated, but its trailer is marked (section 6.6).

5.6 Register File to Lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

CAMERA_MODE, SIZE_LIMIT and the band table each have a staging copy, which
the host writes, and an active copy, which the lanes use. A lane raises
``seg_request`` with the frame number of its segment's first line and waits
for ``seg_grant``. The register file samples one lane per core cycle in turn
and decides in the next cycle. The first request with a new frame number
makes the staging mode and size limit active, and starts the copy of the
staging band table when a commit is pending. That request is not granted in
the same step. Requests with the frame number of the active set are granted
with a one-cycle ``seg_grant`` pulse, so every lane codes a segment with the
same settings. No lane is granted while a copy runs. A lane that is not
granted is sampled again 8 cycles later.

The lane then latches the active mode, size limit and time stamp, and takes
the band table from the broadcast. The register file presents the active
table continuously, one entry per cycle (``table_band`` from 0 to
NBANDS - 1 and ``table_limit``), and the lane forwards NBANDS consecutive
entries from band 0 on as ``init_valid``. Each controller copy takes the
broadcast band into a register of its own before it compares it, and the
lane takes the limit into one register, so the entries arrive a cycle later
than the register file presents them. The forwarded band is the voted band
of the cycle in which the copies matched it.

6 Downlink
----------

6.1 Bus
~~~~~~~

The downlink is an assumed interface of the mass-memory unit. It is a
byte-wide source-synchronous bus: eight LVDS data pairs at 400 Mb/s, a
forwarded 200 MHz clock and a frame pair. Data pair i carries bit i of each
byte, one byte per bit period, the first byte on the rising clock edge. The
clock changes with the data, so the receiver must place its sampling point.
The frame pair is high for every byte of a packet and low between packets.
The bus sends 0x00 between packets. The image leaves at least eight idle
bytes between two packets, and a receiver must accept any gap of four or
more. After a tx reset the bus sends the training byte 0xF0 for 1,024 bit
periods before the first packet.

The tx side sends four bytes per tx_sclk cycle through ODDRX2F cells, byte k
of a cycle on D\ :sub:`k`. A 64-bit word is sent as bytes [63:56] first. The
sequence after a tx reset and for each packet is below.

======================  ====================  ===============================
Part                    tx_sclk cycles        Bytes
======================  ====================  ===============================
training after reset    256                   0xF0, frame low
idle between packets    2 or more             0x00, frame low
header                  2                     frame high
payload                 L / 4                 frame high
CRC                     1                     frame high
======================  ====================  ===============================

6.2 Packet
~~~~~~~~~~

Multi-byte fields are sent most significant byte first. A packet is laid out
as below.

=========  =====  ===========================================================
Offset     Bytes  Field
=========  =====  ===========================================================
0          1      marker 0x1D
1          1      [7:4] type (1 data, 2 trailer), [3] zero, [2:0] tap
2          2      segment number
4          2      sequence number within the segment, from 0
6          2      payload length L in bytes, a multiple of 8, at most 512
8          L      payload
8 + L      4      CRC-32 of bytes 0 to 7 + L, inverted when a double-bit
                  error was read from the packet FIFO
=========  =====  ===========================================================

The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value and final XOR 0xFFFFFFFF), the value that zlib's ``crc32`` returns.

Every data packet of a segment but the last carries 512 bytes. The sequence
number of a data packet is the number of data packets already sent for the
segment, and the trailer's is the number of data packets of the segment. The
segment and sequence numbers in packet headers are the low 16 bits of the
trailer's segment number and of the packet count. Packets of different taps
are interleaved in packet units. Within one tap, packets leave in sequence
order and the trailer follows the segment's last data packet.

6.3 Trailer
~~~~~~~~~~~

Each segment ends with one trailer packet whose payload is 40 bytes. It
carries the fields of the segment header of the flight compressor described in
FPGA Implementation of Space-Based Lossless and Lossy Multispectral and
Hyperspectral Image Compression (FLEX controller IP): compressed size,
segment number, frame number, time stamp and camera mode. The samples-coded
field lets a decoder stop exactly where a truncated segment ends, because the
zero fill of the last word could otherwise decode as extra samples.

=========  =====  ===========================================================
Offset     Bytes  Field
=========  =====  ===========================================================
0          4      compressed size in bytes, header and padding included,
                  0xFFFFFFFF when unknown
4          4      frame number of the segment's first line
8          8      time stamp, oscillator cycles since power-on
16         4      segment number (frame number / SEG_LINES)
20         1      camera mode
21         1      tap
22         2      status: [0] truncated, [1] receiver settings changed,
                  [2] size unknown, [15:3] zero
24         2      cause bits (section 9), [15:8] zero
26         2      lines coded, a started line counted
28         4      number of data packets of the segment
32         4      samples coded
36         4      zero
=========  =====  ===========================================================

6.4 Packetizer
~~~~~~~~~~~~~~

The packetizer (``hsi_packetizer``) cuts the lanes' segments into packets.
Its core side takes 64-bit words from the lanes' output FIFOs and writes
whole packets into the packet FIFO, 512 x 72 with SECDED, written on the core
clock and read on tx_sclk. The first word of every packet in the FIFO is its
header.

The core side visits the lanes round robin, one lane per cycle, and stays on
a lane for the whole of a packet. The words of a lane's output FIFO belong to
the segment of its pending descriptor when ``desc_valid`` is high, and to the
open segment otherwise. A packet is started only in one of the following
cases:

- the lane has an open segment, no pending descriptor, and at least 64 words
  in its output FIFO (a full data packet);
- the lane has a pending descriptor and words of that segment not yet sent
  (a data packet of min(64, remaining) words);
- every data packet of the pending segment has been acknowledged (the
  trailer packet).

The core side writes one word per core cycle, and a data packet of 64 words
takes 66 cycles with its scan and header cycles, 4.65 Gb/s of payload at
75 MHz, above the 3.2 Gb/s of the link.

6.5 Descriptor FIFO and Acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every packet the core side writes an entry into the descriptor FIFO, a
triplicated queue of 8 entries that alone defines the packet boundaries.
Each entry holds the tap, the packet length in words with its header and the
trailer mark. The core side writes an entry one cycle after the packet's last
word and shows its write pointer to the tx side two cycles later. The tx side
starts a packet from its entry alone and never looks at the packet FIFO's
fill level, so a damaged memory word can spoil only its own packet's bytes
and CRC, never the framing of later packets.

A packet starts only with 2 entries free, from a flag one cycle old. The
push of the packet that has just finished is not yet counted in that flag,
so with 6 entries in use the next packet can start while that push is in
flight, and its own push then fills the queue. All 8 entries can therefore
be in use, and the incompressible scenario reaches 8, but never a ninth,
because a packet cannot start with the queue full. Eight data packets of 65
words (520 words) exceed what the room rule of the packet FIFO admits, so
the queue limits only bursts of short packets at segment ends, and the tx
side then still has 7 packets to send.

The tx side keeps two pointers into the queue. The read pointer advances
when a packet starts. The acknowledge pointer advances one cycle after the
packet's CRC has been sent and writes that entry's damage flag, which is set
when a double-bit error was read from any word of the packet. The core side
releases an entry only after it has read the entry's tap, trailer mark and
damage flag. A lane is busy from the push of any of its packets until the
entry of its last push retires, and its trailer is started only while the
lane is not busy. Entries retire in the order of their pushes, so the
retirement of that entry means that every earlier packet of the lane has
retired too. A segment whose trailer is acknowledged clean is closed with
``desc_pop``.

Each core-side copy keeps, per lane, the low four bits of the number of
data packets sent for the segment and the descriptor index of the last push,
in registers of its own. A count is voted where it is read, and an index
acts only on its own copy's busy flag, which is voted. Each word is
rewritten only at the lane's next data packet or push. Each copy forms its
own scan decisions for the next lane, room flags of the packet FIFO and the
descriptor queue, and decode of the output FIFO pop, from votes of its own
(section 10.1). The pop is decoded per lane from the lane's ``out_valid``,
so it does not wait for the selection of the packet's lane.

Four bits of the count are enough for the scan decisions. When a descriptor
is pending, every word of its segment that has not been sent waits in the
lane's output FIFO, at most 516 words (section 2.8). The whole packets left,
bits 18 to 6 of the descriptor's word count less the packets sent, therefore
lie between -1 (after a short last packet) and 8. The copies take bits 9 to 0
of the word count and form the packets left modulo 16. A result from 1 to 8
leaves a full data packet, a result of 0 leaves a short last packet when the
remainder (bits 5 to 0) is not zero, and a result of 0 with a zero
remainder, or of 15, leaves none. A fresh lane has sent nothing and is
decided from two flags formed from the lane's ports outside the copies
(a word count above zero, and of 64 or more).

The full count, which the packet headers and the trailer carry, is held once
outside the copies, as a distributed RAM of 8 words of 14 bits read at the
voted lane. It is written in the header cycle of every data packet with the
value sent plus one, and a fresh lane reads as zero. It informs only the
sequence numbers and the trailer of its own segment, so an upset of it
spoils at most that segment, and the next segment starts from zero.

A single-bit error read from the packet FIFO is corrected in the word sent.
A double-bit error complements the packet's CRC and sets its damage flag.
The time stamp of a trailer is written into the packet FIFO with the check
bits of the lane's own codeword, so the tx decoder also corrects a single
upset of the lane's time register. A trailer of a lane whose damage flag is
set (a trailer sent again, or one of a segment that lost data) takes check
bits computed afresh, so a double error in the lane's codeword damages one
copy of the trailer only. The time stamp of that copy is then sent as
stored.

6.6 Lost Data
~~~~~~~~~~~~~

Every segment that lost data ends with a trailer that carries status bit 0
and cause bit 7, by the rules below.

- A damaged data packet of a lane without a pending descriptor pulses
  ``packet_double`` for the lane, which truncates the open segment.
- A damaged data packet of a lane with a pending descriptor marks that
  segment's trailer.
- A damaged trailer is sent again, marked.
- A tx reset treats every packet in flight as damaged, and the packet being
  written too.

A packet that was sent whole before a tx reset but not yet acknowledged
counts as lost, so a segment can be marked although its data arrived. When a
trailer is resent the receiver sees the marked second copy and must keep the
last trailer with a good CRC. A lane waits at a segment end for two
acknowledgements, of its last data packet and of its trailer. Each takes at
most the drain time of a full packet FIFO (eight packets of 65 words, about
1,080 tx_sclk cycles) plus the crossings, about 22 us for both. A raw-mode
lane adds about 100 words to its output FIFO in that time.

While the downlink runs, a segment's trailer leaves at most 160 us after the
end of the segment's last line. The lane issues the input backlog of section
1.2 in at most 70 us (1,760 samples, one every 3 cycles), and the two
acknowledgements above take about 22 us. The remainder covers the packets of
other taps that the packetizer sends in between.

6.7 Protocol Model Check
~~~~~~~~~~~~~~~~~~~~~~~~

The packet protocol between the core side and the tx side is checked with
two Murphi models in model/murphi, run by Rumur through model/murphi/check.py.
The message-level model has two taps, each with two segments of zero, one or
two data packets, a descriptor FIFO of two entries, and one double-bit error
and one tx reset injected at any point. The cycle model follows the core-side
control of the RTL cycle by cycle, with all its lane records and no stall or
bypass that the RTL lacks, for eight lanes. Both check packet order, the
absence of duplicate good packets, the trailer's packet count, the flagging
of every segment that lost data, unexpected acknowledgements, the FIFO
invariants, liveness and deadlock. The runs and their results are recorded in
runs/model-check.md. No RTL error was found. The models found or fixed the
following rules:

- After a tx reset a segment can leave two good trailers, the second flagged
  with status bit 0 and cause bit 7, so a receiver keeps the last good
  trailer of a segment;
- a segment may be flagged although its data left whole, but a segment that
  lost data is never reported clean;
- the core side reads its lane records one or two cycles after writing them,
  without a bypass. It is correct only because its scan returns to a lane
  after visiting the other seven, and a smaller lane count or a scan that
  skips idle lanes would start a data packet without its words;
- a tx reset must last until the core side has seen it through its two-flop
  synchronizer, which the supervisor's 48 oscillator cycles do;
- acknowledgements return in descriptor FIFO order, and the tx side writes
  only the damage flag of an entry;
- a segment may have no data packets;
- packet FIFO room is freed when an entry is retired, not when the tx side
  reads the packet.

The models leave out the core reset, the closing trailer after a PLL loss of
lock, single-bit corrections, the CRC value, payload contents, the
triplication and the Gray pointer crossings. The cycle model counts each
lane's packets in flight, where the RTL keeps a busy flag and the index of
the lane's last entry (section 6.5). Both give the same result because
entries retire in order, and the model has not been changed to the RTL's
form. Each counterexample and mutant trace is listed in the record as a
directed testbench scenario (D1 to D7).

7 Host Port
-----------

7.1 SPI Frame
~~~~~~~~~~~~~

The SPI port works in mode 0, most significant bit first, with SCK up to
10 MHz. A frame starts with CS_n falling and ends with CS_n rising. Its bytes
are below.

=========  ========================================================
Byte       Content
=========  ========================================================
0          command, 0x02 write or 0x03 read
1, 2       register byte address [15:0]
3          write data [31:24], or for a read the turnaround byte, in
           which MISO sends the status byte
4 to 6     write data [23:0]
4 to 7     read data [31:0] on MISO
=========  ========================================================

The status byte is [7] core in reset, [6] previous write dropped, [5] rx in
reset, [4] tx in reset, [3] PLL locked, [2:0] zero. A read whose status shows
the core in reset returns zero. A write while the core is in reset is dropped.

7.2 Registers
~~~~~~~~~~~~~

Registers are 32 bits wide at word-aligned byte addresses. The register file
is cleared only at power-on. In the Effect column "segment" means that the
value takes effect at the first segment request with a new frame number, for
every lane alike (section 5.6), "between lines" that the receiver applies it
after the tap's next normal line end (section 4.3), and "write" that it acts
in the cycle in which the write reaches the core.

==============  ==================  ======  ============  =============  ===================================
Address         Name                Access  Reset         Effect         Content
==============  ==================  ======  ============  =============  ===================================
0x0000          ID                  RO      0x48534901    --             identification
0x0004          STATUS              RO      --            --             [0] PLL locked, [1] sensor clock
                                                                         active, [2] core, [3] rx, [4] tx
                                                                         in reset
0x0008          CAMERA_MODE         RW      0x00000000    segment        [0] raw mode, [7:1] copied to
                                                                         trailers
0x000C          SIZE_LIMIT          RW      0x00380000    segment        [23:0] segment size limit in bytes
0x0010          RESET_CMD           WO      --            write          [0] core, [1] rx, [2] tx, one
                                                                         reset each
0x0014          BAND_COMMIT         RW      0x00000000    segment        write [0] = 1 makes the staging
                                                                         band table active, read [0] is
                                                                         the pending commit
0x0018          FAULT               RW1C    0x00000000    write          [7:0] sticky cause bits, bit k set
                                                                         when any lane reports cause k
0x0020 + 4i     LANE_DELAY i        RW      0x00000000    between lines  [6:0] DELAYF setting of tap i
0x0040          TIME_LO             RO      --            --             time stamp [31:0]
0x0044          TIME_HI             RO      --            --             time stamp [63:32] at the last
                                                                         TIME_LO read
0x0048          PPS_TIME_LO         RO      0             --             time stamp at the last PPS
                                                                         rising edge, [31:0]
0x004C          PPS_TIME_HI         RO      0             --             the same, [63:32]
0x0100 + 4i     LANE_STATUS i       RO      0             --             [15:0] segments sent, [23:16]
                                                                         faults, [31:24] corrected single
                                                                         errors
0x0800 + 4z     BAND_LIMIT z        RW      0x00000000    segment, at    [5:0] staging error limit of
                                                          commit         band z
==============  ==================  ======  ============  =============  ===================================

7.3 SPI Transfers
~~~~~~~~~~~~~~~~~

The SPI logic is clocked by SCK and is held in reset while CS_n is high. It
leaves reset on the falling edge of CS_n, so SCK must be low when CS_n falls
and its first rising edge must follow CS_n by at least 50 ns. The logic
counts the rising edges of SCK in a frame and samples MOSI on each of them.
MISO changes on the falling edges and is low while CS_n is high and during
bytes 0 to 2.

A read is issued to the core at rising edge 24, when the address is
complete. A write is issued at rising edge 56, when its data is complete.
Command, address, data and a one-bit tag are then held in a register that is
cleared only at power-on, and a toggle tells the core that a new command is
waiting. The register changes again only at the next command, at least 24
SCK periods later. Command bytes other than 0x02 and 0x03 are ignored, as is
a frame that ends before its command is issued.

The core answers a read within 8 core cycles of the toggle and holds the
data until the next command. The SPI side loads the data on the falling edge
after rising edge 32, which leaves 7.5 SCK periods (750 ns at 10 MHz) for
the answer and its two-flop synchronizer. The read returns zero when the
status byte shows the core in reset, or when the core has not echoed the
command's tag by then.

The status byte reports the domain resets and the PLL lock as seen at rising
edge 24 of the read. Bit 6 reports the fate of the most recent write frame
before the read. It is set when that write was never executed, and it stays
set in later reads until another write is issued. A write is dropped when its
toggle reaches the core while the core domain is in reset, because the
core's receiver of the toggle is reset with the core and loads its reference
from the synchronized toggle when the reset ends.

Every command carries a tag that is the inverse of the core's last echo, and
the core echoes the tag of every command that it executes. A missing echo
therefore identifies a dropped command however many commands were lost
before it. A write to RESET_CMD that resets the core acts exactly once,
because the toggle source is cleared only at power-on and the core's
receiver does not see an old toggle as new after its reset.

7.4 Register Behaviour
~~~~~~~~~~~~~~~~~~~~~~

The register file is in the core domain and is cleared only by the power-on
reset of that domain, which is released once, after the PLL has first locked
and the downlink edge clock has been aligned. A reset of the core domain
alone keeps every register and the band table. The following rules complete
the register table.

===============  ==========================================================
Register         Behaviour
===============  ==========================================================
any              a read of an unmapped address returns zero, a write to a
                 read-only or unmapped address is ignored, and address
                 bits [1:0] are ignored
CAMERA_MODE      bits [7:0] are stored, and reads return the staging value
SIZE_LIMIT       bits [23:0] are stored and bits [31:24] read as zero. Reads
                 return the staging value
RESET_CMD        each bit written as 1 resets its domain once, reads zero
BAND_COMMIT      a write with [0] = 0 has no effect
FAULT            a lane cause sets its bit in the same cycle as a clearing
                 write, and the set wins
LANE_DELAY i     bits [6:0] are stored
TIME_LO          a read also copies the upper 32 bits of the same count into
                 TIME_HI, so TIME_LO then TIME_HI gives one 64-bit value
LANE_STATUS i    segments sent counts every descriptor, truncated ones too,
                 and wraps at 16 bits. Faults count the cycles in which lane
                 i raised any cause, and corrected single errors count the
                 lane's pulses. Both stop at 255
BAND_LIMIT z     bits [5:0] are stored. Reads and writes for z at or above
                 NBANDS are ignored and read as zero
===============  ==========================================================

The interrupt output is high while any FAULT bit is set.

The fault and correction counts of LANE_STATUS are 8-bit counters that wrap,
each with a flag that is set when it wraps. A read returns 255 while the flag
is set, so the count stops at 255 as the table requires without a compare in
front of the counter.

7.5 Staging, Commit and Segment Grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Host writes to CAMERA_MODE, SIZE_LIMIT and BAND_LIMIT go to the staging
copies, and reads return the staging copies. The grant rules of section 5.6
apply. When a band commit is pending at the first request with a new frame
number, the staging band table is copied into the active table in the same
step and BAND_COMMIT reads zero from then on.

The copy takes NBANDS + 3 core cycles, plus a restart from the current band
for each host access of the band table that falls into it. A BAND_LIMIT write
that arrives during the copy is held and written to the staging table after
it, so it belongs to the next commit, and a read of that band meanwhile
returns the held value. One write can be held. A second would replace it, but
an SPI write frame lasts 5.6 us at 10 MHz, longer than a copy (2.2 us at 160
bands), so two writes never fall into one copy.

The active table is presented on ``table_band`` and ``table_limit`` one band
per cycle, from 0 to NBANDS - 1 and again from 0, two cycles after it is
read. During a copy the same outputs show the bands being committed, and
they are not consecutive.

7.6 Band Table Memory
~~~~~~~~~~~~~~~~~~~~~

Each of the three copies of the band table is one block RAM of 512 words of
13 bits. Words 0 to 255 hold the staging table and words 256 to 511 the
active table. One port reads the active table for the broadcast and the
staging table for a copy. The other port serves the host, the copy writes and
the scrub walk (section 3.4), in that order of priority. At power-on the three
tables are written with zero limits in 512 cycles before the first grant.

8 Clocks and Resets
-------------------

8.1 Clock Domains
~~~~~~~~~~~~~~~~~

The PLL (EHXPLLL, lower-right site) takes the 25 MHz oscillator to a 600 MHz
VCO, with feedback from CLKOP. It gives the 75 MHz core clock on CLKOP (divide
by 8) and the 200 MHz downlink edge clock on CLKOS (divide by 3). The domains
are below.

=========  ================================================  =========  ==============================
Domain     Source                                            MHz        Logic
=========  ================================================  =========  ==============================
osc        oscillator, pin D13 (PCLKT1_0)                    25         supervisor, monitors, time
                                                                        stamp counter
core       PLL CLKOP                                         75         lanes, packetizer core side,
                                                                        register file
tx_eclk    PLL CLKOS through ECLKSYNCB, bank 3 ECLK0         200        ODDRX2F cells
tx_sclk    CLKDIVF of tx_eclk, divide by 2                   100        packetizer tx side
rx_eclk    sensor clock, pin H3 (PCLKT6_1), ECLKSYNCB,       200        IDDRX2F cells
           bank 6 ECLK0
rx_sclk    CLKDIVF of rx_eclk, divide by 2                   100        receiver, input FIFO write side
spi        SCK, pin A12 (PCLKT0_0)                           10         SPI shift register and command
=========  ================================================  =========  ==============================

8.2 Crossings
~~~~~~~~~~~~~

nextpnr does not time paths between these clocks. Every crossing is therefore
one of the structures below, and each is listed in constraints/crossings.txt,
whose routed delay bound is checked (section 11).

==================  ==============================================================
Crossing            Structure
==================  ==============================================================
rx_sclk to core     input FIFO, Gray write pointer and write state by two-flop
                    synchronizers, line-start flag carried in the data word
core to rx_sclk     input FIFO read pointer and read state, the same way. Lane
                    delay by toggle handshake from a held value, acknowledged
                    by toggle
rx_sclk to core     resend request after an rx reset by toggle
core to tx_sclk     packet FIFO, Gray write pointer of each descriptor-queue
                    copy, entries held until the pointer has crossed. Core
                    reset by a two-flop synchronizer in each tx copy, the
                    three voted by every reader
tx_sclk to core     packet FIFO read pointer of each tx copy, Gray, by two-flop
                    synchronizer and two further stages in the core copy of
                    the same index, voted after the crossing. Acknowledge
                    pointers the same way, damage flags held. Corrected-error
                    events by toggle. tx reset by a two-flop synchronizer in
                    each core copy, the three voted by every reader
osc to core         time stamp by request and acknowledge from held registers,
                    status levels and fault levels by two-flop synchronizers,
                    core resets released by two flops in the core
core to osc         time stamp request and the reset commands by toggles
spi to core         command, address, data and tag held, by toggle
core to spi         read data held from the answer to the next command, tag
                    echo by two-flop synchronizer
osc to spi          status levels by two-flop synchronizers
rx_sclk, tx_sclk    activity dividers, each top bit changing once every 16
to osc              source cycles, and the line-sync toggle, by two-flop
                    synchronizers
osc to rx, tx       resets released by two flops in the destination domain.
                    por clears the frame counter asynchronously, whose input
                    does not change while the rx reset holds it
core to osc         lock record: each lane's open flag, segment and packet
                    count sampled and kept when two samples agree. Pop of a
                    closing descriptor by two-flop synchronizer
osc to core         lock record: pending closing descriptors by two-flop
                    synchronizer, kept segment and count held and taken
                    into core registers
CS_n to spi         spi domain held in reset while CS_n is high
==================  ==============================================================

The source flop of every toggle crossing is cleared only at power-on or
configuration, and a receiving side loads its reference from the synchronized
toggle when its own reset ends, so a one-sided reset never creates or loses
an event.

The pointer synchronizers of the packet FIFO and the descriptor queue are
cleared at their last stage only when the other side is reset. The source
pointer is held at zero through that reset, which lasts at least 16
oscillator cycles for the core and 48 for the tx side (section 8.5), while
the earlier stages flush in three cycles of their own clock. The clear
therefore relies on these reset lengths.

The three synchronizers of a packetizer reset can resolve its edge in
different cycles. Every copy and consumer votes the same three outputs, so
all of them see the edge in the cycle in which the second synchronizer
does.

8.3 Reset Sequence
~~~~~~~~~~~~~~~~~~

The supervisor runs on the oscillator. Its state is triplicated like the
register file. The power-on reset of the osc domain is asserted from
configuration and while ``reset_n`` is low, and it is released 31 oscillator
cycles later. It clears every domain, the register file and the band table.
Every domain reset is asserted asynchronously and released by two flops in
its own domain, except the spi reset, which is CS_n. The steps after power-on
are below, counted in oscillator cycles.

=====  ================================================================
Step   Action
=====  ================================================================
1      The PLL lock is seen for 16 cycles.
2      The downlink edge clock is stopped and its divider held in reset
       for 16 cycles, the divider is released and the edge clock stays
       stopped for 16 more cycles, and then the edge clock starts.
3      After 15 more cycles the tx reset and the core power-on reset are
       released.
4      The core reset is released 511 cycles later. The band-table clear
       ends before it.
5      Once the sensor clock has run without loss for 2,500 cycles
       (100 us), the receiver edge clock goes through the sequence of
       step 2, and the rx reset is released 15 cycles after it starts.
=====  ================================================================

8.4 Monitors
~~~~~~~~~~~~

The supervisor divides rx_sclk and tx_sclk by 32 with counters of its own,
which run while their domains are held in reset. The top bit of each counter
changes once every 16 cycles of its clock (160 ns at 100 MHz), four
oscillator periods, so every change is sampled and a sensor clock 100 ppm fast
or slow never looks stopped. The monitors are below.

==================  ==========================================  ====================================
Monitor             Condition                                   Action
==================  ==========================================  ====================================
Sensor clock        no change of the rx divider for 50 cycles   ``sensor_lost`` high, rx reset until
                    (2.0 us), not checked during rx alignment   the clock has run again (step 5)
Line sync           no line sync for 23,438 cycles (937.5 us,   ``sync_missing`` high until the next
                    1.5 line periods) while rx is out of reset  line sync
Downlink clock      no change of the tx divider for 50 cycles   tx reset and realignment (step 2)
PLL lock            lock low                                    core and tx reset at once, then
                                                                released after steps 1 to 3
==================  ==========================================  ====================================

``sensor_lost`` and ``sync_missing`` are levels. Each supervisor copy's pair
is synchronized into the core by two flops and the three results are voted
there, so an upset of one copy never reaches a lane. The line-sync monitor
counts changes of a toggle from the receiver that changes once per rising
edge of the line sync.

The idle counts of the sensor clock and the line sync are loaded with
2^n - 1 minus their limit when they restart (13 for the 6-bit and 9,329 for
the 15-bit count). The limit is then reached when the count passes all ones,
and the carry out of the increment sets the level. The count stops until
the next restart. The downlink clock count starts from zero and is compared
with its limit, because its limit acts even in a cycle with a divider
change.

8.5 Reset of One Domain
~~~~~~~~~~~~~~~~~~~~~~~

A domain can be reset alone by RESET_CMD or by the supervisor. No port
accepts a transfer while the logic behind it is in reset. A core reset makes
the input FIFOs refuse rx writes, drops SPI commands (reported in the status
byte) and stops the packet FIFO's tx side at the end of its packet. An rx
reset makes the input FIFOs refuse writes until both sides run and a header
word arrives. A tx reset holds the packet FIFO's core side, which starts no
packet until both sides run. The effect of each reset alone on traffic in
flight is below.

=========  =========================  ==============================================
Domain     Cause                      Effect
=========  =========================  ==============================================
core       RESET_CMD[0] (16 cycles),  Registers, band table and time stamp are
           PLL loss of lock (until    kept. Lanes, predictors, coders, output FIFOs
           relock and realignment)    and the packetizer's core side restart.
                                      Queued packets are lost. Open segments get
                                      a closing trailer after a loss of lock
                                      (section 9.1) and none after RESET_CMD[0].
                                      The tx side ends a packet in
                                      progress at its full length with zero bytes
                                      and a complemented CRC, then sends idle bytes.
                                      Input FIFOs drop data up to the next header
                                      word, and lanes resume at the next segment
                                      boundary. Every lane's delay is sent again
rx         RESET_CMD[1], sensor       Held until the sensor clock has run 100 us
           clock lost                 and the receiver edge clock is aligned. The
                                      frame counter keeps its value, and the first
                                      line sync after the reset takes the next
                                      multiple of SEG_LINES. Each lane's
                                      input FIFO reports cause 6, which truncates
                                      the open segment. Every lane's delay is sent
                                      again, and no line is accepted until it is
                                      applied
tx         RESET_CMD[2], downlink     Downlink edge clock realigned, 48 cycles,
           clock lost                 then 1,024 training bytes. Every packet
                                      written but not acknowledged is lost, and its
                                      segment is truncated or its trailer marked
                                      with cause 7 (section 6.6)
spi        CS_n high                  Between frames only. A frame cut by CS_n
                                      before its command is issued has no effect
all        power-on, ``reset_n``      Everything cleared, band table rewritten
=========  =========================  ==============================================

The osc domain has no reset of its own. Its only reset is the power-on
reset, which also asserts the core power-on reset, the core, rx and tx
resets and the held SPI command, so the supervisor, the monitors and the
time stamp run through every reset of a single domain.

A reset of the spi domain is CS_n high. It clears the bit count, the shift
registers and the MISO stage. The held command, its toggle and the record of
the last write are cleared only at power-on and are kept. A frame cut before
its command edge (rising edge 24 for a read, 56 for a write) issues nothing
and leaves bit 6 of later status bytes as it was.

A port accepts no transfer while the logic behind it is in reset and in the
first cycle of its clock after that reset ends. A FIFO port also stops from
the fifth cycle of its own clock after the far side's reset is asserted,
because that reset crosses by a two-flop synchronizer. The ports are below.

==========================  ========  ===============  ======================================
Port                        Clock     Own reset        Far side, or state while in reset
==========================  ========  ===============  ======================================
Sensor into input FIFO      rx_sclk   rx               core, until both sides run
Input FIFO to lane          core      core             rx, until both sides run
SPI command                 core      core, core_por   none
SPI frame                   SCK       CS_n high        none
Output word, descriptor     core      core             none
Packet FIFO write           core      core             tx
Packet FIFO read            tx_sclk   tx               core
Downlink                    tx_eclk   tx               every byte 0x00 with the frame low
==========================  ========  ===============  ======================================

The first cycle after a reset starts at the edge of the domain's clock on
which the reset is released. An access in that cycle has the outcome below.

=====  ======================================================================
Reset  Outcome of an access in the first cycle
=====  ======================================================================
core   A command whose toggle reaches the core in this cycle is dropped. A
       read returns zero and a write sets status bit 6. No lane offers a
       word or descriptor. The input FIFO runs again within a few rx_sclk
       cycles, and a line whose start word arrives in this cycle is
       accepted. A packet cut by the reset ends at full length with zero
       bytes and a complemented CRC, and idle bytes follow.
rx     No line is accepted until the taps have locked and applied their
       delays. A line sync that is high when the reset ends counts as the
       next frame. Commands are executed. No lane holds a word, because the
       reset cut every open segment about 100 us earlier.
tx     Idle bytes, exactly 1,024 training bytes and at least eight idle
       bytes precede the first packet. Waiting lane words and descriptors
       are taken once the core side sees the tx side run. Lines and
       commands are served.
spi    A frame whose first SCK edge follows CS_n by 50 ns is served in full.
=====  ======================================================================

A host at 10 MHz cannot reach the first cycle after a core or tx reset that
it commands, because a read needs 2.4 us to edge 24 and these resets end
about 0.83 us and 2.04 us after edge 56 of the RESET_CMD write. The
testbench reaches it with a faster SCK for the first 23 edges.

8.6 Time Stamp
~~~~~~~~~~~~~~

The time stamp is a 64-bit count of oscillator cycles from power-on. The
counter is part of the supervisor state, so each of the three supervisor
copies holds it and loads the vote of the three counters plus one. The vote
is formed in the LUTs of the copy's own carry chain (section 10.1). A flipped
counter bit in one copy is outvoted and rewritten in the next oscillator
cycle. One vote of the three counters outside the copies feeds the SECDED
encoder and the PPS capture, and the heartbeat output has a vote of its own.

The count crosses to the core as the 72-bit codeword of the encoder
(section 3.1) by request and acknowledge. The oscillator side loads its hold
registers (codeword and PPS_TIME) one cycle before it changes the
acknowledge, and the core loads its copy when the synchronized acknowledge
matches its request, so the held value is never read while it changes. The
core copy is refreshed after every round trip of the handshake and lags the
count by a few oscillator cycles. The lanes take the codeword
(``time_code``) and the packetizer corrects it when it forms the trailer,
while TIME_LO and TIME_HI read its data bits.

The rising edge of PPS is sampled by two flops, and the voted count of the
cycle in which it is seen is kept as PPS_TIME. Bit 24 of the count drives the
heartbeat output.

The time-stamp vote, the encoder, the PPS capture, the hold registers and the
core copy are single copies. An upset of a hold register or of the core copy
lasts until the next round trip, and a single flipped bit of the held
codeword is also corrected in the trailer. An upset of the PPS capture lasts
until the next PPS edge.

9 Faults
--------

9.1 Causes
~~~~~~~~~~

Every fault ends the affected segment early with the truncated status bit and
its cause, and the lane resumes at the next segment boundary without a host
command. The cause bits of a trailer, their detection and their scope are
below.

=====  ===============================  ==========================================  =============
Bit    Cause                            Detection                                   Scope
=====  ===============================  ==========================================  =============
0      sensor clock lost                supervisor, no rx_sclk activity for 2 us    all lanes
1      line sync broken                 supervisor, no line sync for 937.5 us,      all lanes, or
                                        or lane, a line out of order (section       the lane
                                        9.2)
2      double-bit error in a lane RAM   SECDED decoder of the input FIFO, row       the lane
                                        buffer, neighbour store, band state,
                                        accumulators or output FIFO
3      segment size limit reached       coder word count against the limit          the lane
4      output FIFO overflow             write while full, or no room within the     the lane
                                        time-out
5      PLL loss of lock                 supervisor, lock low, with the open         every lane with
                                        segments kept in the oscillator domain      an open segment
6      input FIFO reset from one side   core side sees the write side leave RUN     the lane
7      double-bit error in the packet   SECDED decoder of the packet FIFO, or a     the lane
       FIFO                             tx reset with packets in flight
=====  ===============================  ==========================================  =============

Some faults also act outside the lanes. A lost sensor clock holds the rx
domain in reset until the clock has run 100 us, and the lanes resume at the
first segment boundary after the receivers have relocked and applied their
settings. A missing line sync keeps every lane discarding input until the
line sync returns. A PLL loss of lock resets the core and tx domains, and the
lanes start afresh after relock (section 8.5). The segments that were open
then are closed as described below. A downlink clock loss resets
the tx domain, which marks the segments of every packet in flight with
cause 7. A fault sets its FAULT bit when it truncates a segment, and the bit
raises the interrupt until the host clears it. Section 9.2 lists the only
ones that set it while no segment is open.

A record in the oscillator domain (``hsi_lock_record``) keeps, for each lane,
the open flag, the segment number of ``open_frame`` and the number of data
packets that the packetizer has taken from the open segment. The core side
counts the words popped from each lane while no descriptor is pending, and
an open segment leaves only in full data packets of 64 words, so the upper
bits of that count are the packets taken. These values change at most once
per data packet. The record samples them on every oscillator cycle without a
handshake and keeps a sample only when it equals the sample before it. It
freezes in the cycle after ``pll_locked`` falls, which is the cycle in which
the core and tx resets are asserted, so the kept values predate the reset.
Every lane whose kept flag is set then has a closing descriptor pending.

The pending flags reach the core through a two-flop synchronizer that the
core reset holds clear, so a closing descriptor is offered only when the
packetizer runs again. It takes the place of the lane's own descriptor, which
waits behind it, and the packetizer's ``desc_pop`` for it is not passed to
the lane. Its fields are below.

============  ==============================================================
Field         Value
============  ==============================================================
words         64 x the data packets taken before the loss
frame         the kept segment number x SEG_LINES
time_code     zero
mode          active CAMERA_MODE, which changes only at the next segment
status        truncated and size unknown
cause         bit 5
lines         zero
samples       zero
============  ==============================================================

The packetizer treats the words of a descriptor with cause bit 5 as sent
already. It sends the trailer at once, with the data packets taken as its
sequence number and packet count, and the size 0xFFFFFFFF. The pop flips a
toggle in the core domain that no core reset clears, and the toggle reaches
the oscillator domain through a two-flop synchronizer and clears the
pending flag three oscillator cycles later. A core reset lasts at least 16
oscillator cycles, so a reset that falls between the pop and its arrival
cannot offer the closing descriptor again. The pop also pulses cause bit 5
into FAULT and counts a segment in LANE_STATUS. The record does not cover
the following cases:

- a data packet that was taken but had not left the downlink when the tx
  reset cut it, which leaves a gap before the closing trailer;
- a segment whose descriptor was pending at the loss, whose remaining
  packets and trailer are lost;
- the core clock between the loss of lock and the detection by the
  supervisor, about four oscillator cycles, in which the core runs on the
  unlocked PLL;
- a loss of lock within the line in which the lanes open the segments of a
  new CAMERA_MODE, when one lane has already been granted its next segment
  and another is still closing the old one. The closing trailers then carry
  the new mode, because the record keeps no mode.

9.2 Lane Events
~~~~~~~~~~~~~~~

While a segment is open, any of the events below truncates it.

======================================================================  =========
Event                                                                   Cause bit
======================================================================  =========
``sensor_lost`` high                                                    0
``sync_missing`` high                                                   1
a header word where a sample is expected (short line)                   1
a sample word where a header word is expected (long line)               1
a line header with another frame number than expected (frame jump)      1
a line header with the abnormal-end bit set                             1
no input word for 65,535 cycles in RUN                                  1
double-bit error of the input FIFO, predictor or coder                  2
``limit_hit``, from the second cycle after ``start``                    3
``overflow``                                                            4
no room in the output FIFO for 65,535 cycles in START or RUN            4
``reset_fault`` of the input FIFO                                       6
``packet_double``                                                       7
======================================================================  =========

A truncation runs through four phases. STOP issues no further sample and
waits until the predictor is idle, so that every issued sample reaches the
coder. It then pulses ``clear`` to the predictor and ``flush`` to the coder.
DRAIN waits for ``seg_done`` while the coder pads the body. SETTLE waits until
the predictor is idle again, and PUSH passes the descriptor with the
truncated status bit and every cause seen since the segment opened. The
controller then returns to HUNT and discards input up to the next segment
boundary. A header word that ended RUN stays in the input FIFO, so that a
frame jump onto a boundary starts the next segment there.

STOP flushes the coder only when its ``start`` has left. An event in the
cycle in which START would send the pulse withdraws it, and STOP then goes
to SETTLE without a flush, so the descriptor has zero words. An event in the
RUN cycle that would issue the last sample withdraws that issue, and the
coder, which has not taken ``mapped_last``, is flushed as above.

An event in CLOSE, after the last sample has been issued, sets the truncated
status bit and its cause bit but does not end CLOSE. The coder closes that
segment by itself and would ignore a flush (section 2.9), so the controller
waits for ``seg_done`` as for a complete segment, under the CLOSE time-out,
and the descriptor carries the coder's size.

``fault_cause`` pulses once per truncated segment with its cause bits, in the
cycle after its descriptor is pushed, a cycle before the packetizer sees it. While no segment is open it also
pulses bit 2 for a double-bit error of any lane RAM and bit 6 for
``reset_fault``, which set FAULT bits but truncate nothing. A
``packet_double`` pulse while no segment is open is ignored, because the
packetizer marks the closed segment itself.

9.3 Time-outs
~~~~~~~~~~~~~

No wait in the design is unbounded. Every wait of the lane controller outside
HUNT counts cycles without progress in a 17-bit linear feedback shift
register, which is cleared on progress and times out at the state that it
reaches exactly 65,535 cycles (874 us) after the clear. This is longer than a
line period, so a gap between lines never reaches it. The STOP, CLOSE, DRAIN
and SETTLE time-outs catch upsets and are never reached by input within the
limits of these documents. The outcome of each time-out is below.

==========  ========================  =====================================================================
Phase       Waits for                 On time-out
==========  ========================  =====================================================================
REQUEST     ``seg_grant``             returns to HUNT. The segment is skipped and has no trailer
START       idle predictor and room   truncates the segment, cause bit 4 when the room was missing
INIT        the broadcast at band 0   truncates the segment with no cause bit, as does a broadcast entry
                                      out of order
RUN         input word or room        truncates the segment, cause bit 1 or 4
STOP        idle predictor            goes on and sets status bit 2, because the samples field may then
                                      count samples that never reached the coder
CLOSE,      ``seg_done``              pulses ``clear`` to predictor and coder, sets status bits 0 and 2,
DRAIN                                 and goes to ABANDON
ABANDON     3 cycles                  takes the size from ``seg_words``, then SETTLE
SETTLE      idle predictor            goes on
PUSH        descriptor taken          overwrites the descriptor that was not taken, whose segment then
                                      has no trailer
==========  ========================  =====================================================================

After a coder time-out the descriptor still carries the segment's size, so
that the packetizer finds the segment end. ``seg_words`` counts every word
that the coder wrote into the output FIFO since ``start``, and ``clear``
stops the writes and keeps the count (section 2.9). ABANDON takes it three
cycles after the clear, so it also holds the words that wait in the FIFO's
read pipeline and output stage, which ``fifo_free`` counts as free. The
trailer then shows status bit 2 and the size 0xFFFFFFFF. Outside an upset of
the coder's word count, no descriptor claims a word that its segment did not
write, so the packetizer's payload step, which has no time-out of its own,
finds its words. The
supervisor's monitors of section 8.4 bound the clocks and the line sync.

9.4 Double-Bit Errors Left in a RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word that gave a double-bit error keeps its invalid codeword until it is
written again, and it must not truncate every later segment. In the lane RAMs
no word is read in a segment before that segment has written it (section
3.3). The reads that the predictor discards (the first row, beat 0 at
t = 0) are not decoded for faults, and the accumulators are not read before
t = 2. A failed word of the input FIFO, the accumulators or the output FIFO
is therefore rewritten before it is read again. A double-bit error in the
band table is left for the host to rewrite with BAND_LIMIT and a commit.

The predictor walk reads every used word of the row buffer, the neighbour
store and the band state, also in raw mode and while the lane waits for a
segment boundary. A double error that it finds pulses ``ecc_double``, which
truncates the open segment with cause 2 or, while no segment is open, sets
FAULT bit 2 (section 9.2). The walk then writes the zero codeword over the
word, before it moves on, so the next walk finds the word clean. The zero
codeword is also written in the band state, rather than the word that
initialization writes, because initialization rewrites beat 1 and the first
pixel writes beat 0 before a sample reads either.

A word that a sample reads with a double error is rewritten in the same
segment. In the neighbour store and the band state the sample that reads
the word writes it 18 or 21 cycles later, and the lane lets every issued
sample finish before it clears the predictor. In the row buffer the sample
that rewrites the word may follow the truncation, so the predictor sends the
walk to the failed word, which reads it again, reports it a second time
within the same segment and writes the zero codeword.

9.5 Lane Event Testbench
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/run.py unit-lane-events`` (in CI) runs one ``hsi_lane`` at NBANDS 16 and
SEG_LINES 2 with a sensor source, a register file and a packetizer of its
own. Six lines are sent one line period apart, so the lane codes the
segments of frames 0, 2 and 4, and every event is aimed at the segment of
frame 2. A run without an event first gives the cycles of that segment's
grant, ``start``, init entries, last issue and ``seg_done``. Every later run
starts from reset at the same phase of both clocks, so these cycles hold in
it, and a run whose grant moves fails.

Each event is placed in every cycle from four cycles before the last issue
to two cycles after ``seg_done`` (the close), and in every cycle from the
grant to three cycles after the last init entry (the start). The events and
the way the bench makes them are below.

=============  ==============================================================  =====
Event          Made by                                                         Cause
=============  ==============================================================  =====
sensor_lost    the input high for one cycle                                    0
sync_missing   the input high for one cycle                                    1
reset_fault    ``rx_rst`` for 8 rx cycles, started so that ``reset_fault``     6
               arrives in the cycle named. Four early resets measure the
               delay.
overflow       the coder's ``overflow`` forced high for one cycle              4
ram_double     the coder's ``ecc_double`` forced high for one cycle            2
packet_double  the input high for one cycle, a cycle before the cycle named,   7
               because the lane registers it (section 5.5)
limit_hit      the coder's ``limit_hit`` forced high from the cycle named,     3
               which drops every later word. In the start it begins in the
               second cycle after ``start``.
size_limit     SIZE_LIMIT of frame 2 set 1 to 12 words below the segment's     3
               size and at that size, and at 1 to 8 words, which cut the
               header or the first words of the body
coder_timeout  ``seg_done`` held low from four cycles before the last issue    none
=============  ==============================================================  =====

The bench's packetizer reads words in bursts of 64 while no descriptor is
shown. Once one is shown it reads every word up to the header word of the
next segment, or until the output FIFO has been empty for 16 cycles, and
then pops the descriptor. The words read since the previous segment ended
are the words that the segment wrote into the output FIFO. A run passes when
all of the following hold:

- the descriptor of frame 2 is shown within 200 cycles of the event, or in
  the close within 200 cycles of ``seg_done`` when that comes later, so that
  no time-out of section 9.3 is reached;
- every descriptor holds the words read for its segment, zero when no
  ``start`` was pulsed, the samples issued and the rows begun, status bits 1
  and 2 are clear, and bit 0 is set exactly when a cause bit is;
- an event after the grant and before ``seg_done`` truncates the segment with
  its own cause bit alone. In the grant cycle and from ``seg_done`` on the
  segment may also stay whole, and an rx reset in the grant cycle may cut it
  with cause 1 instead, because the rest of its line is lost;
- a size-limit cut reports exactly the word limit, and a limit equal to the
  segment's size leaves it whole;
- the segments of frames 0 and 4 are whole, and frame 4 begins with its
  header word.

The bound of 200 cycles covers the longest close, which follows an event in
INIT. STOP waits at most 3 cycles of issue pacing and the 26 cycles of the
predictor pipeline (section 2.3). The coder then passes its seven stages and
ends the header, which is complete four cycles after the last limit it
takes (section 2.7), so at most NBANDS + 4 cycles after the cut. The padded
last word is stored three cycles later, and SETTLE, PUSH and the shown flag
add three more, under 100 cycles in all at 16 bands. The coder_timeout case
instead requires status 5, no cause and the words read, within 200 cycles of
the CLOSE time-out.

Two top-level scenarios (``tb/run.py top --scenario
limit-last-word,rx-reset-start``, outside CI) repeat these faults on the
whole image at 176 bands with two-line segments. limit-last-word sets
SIZE_LIMIT before the first line to the natural size of the largest first
segment of any tap less 8 bytes, and to 0x380000 again in line 1. That tap's
first trailer must carry status 1, cause 0x08 and the limit as its size, and
its segment of frame 2 must be whole. rx-reset-start writes RESET_CMD[1]
with edge 56 placed 150 to 350 ns after the line-sync rise of lines 2, 5, 8
and so on to 23, each time after the previous rx reset has ended. Every tap
must send a whole segment from each line that follows a reset, found by its
frame number or its content, frame numbers must rise, and no data packet may
lack its trailer. The downlink check accepts a truncated segment without a
sample when its body is empty or a cut header.

10 Triplication
---------------

10.1 Groups
~~~~~~~~~~~

The control state is triplicated. Each copy is a module instance with
``keep_hierarchy``, and each copy's next state is computed from the vote of
all three copies, so a flipped copy is corrected on the next clock. In the
register file, the supervisor and the lane controller every copy has a voter
of its own, and every reader outside the copies another. So has every other
group, the receivers, the walks, the FIFO pointers and the packetizer
included. The datapath is not triplicated. The groups are below.

==========================================  ===============================  ======  =====  ===========  ==================================
Group (instances)                           Module                           Groups  Bits   Protection   State
==========================================  ===============================  ======  =====  ===========  ==================================
host.copy_0..2                              ``hsi_regs_copy``                1       680    triplicated  register file, grant, band-table
                                                                                                         copy and scrub, command response
supervisor.copy_0..2                        ``hsi_supervisor_copy``          1       165    triplicated  power-on count, reset sequencer,
                                                                                                         clock and sync monitors, lock and
                                                                                                         activity synchronizers, time-stamp
                                                                                                         counter
receiver.frame_0..2                         ``hsi_rx_frame_copy``            1       29     triplicated  line-sync level, rise and restart
                                                                                                         flag, frame counter
receiver.lane[i].receiver.line_0..2         ``hsi_rx_line_copy``             8       27     triplicated  line phase, training and sequence
                                                                                                         count, quad count, pair phase,
                                                                                                         header flags, setting handshake
                                                                                                         and applied value
lane[i].lane.ctrl.copy_0..2 (i = 0 to 7)    ``hsi_lane_ctrl_copy``           8       186    triplicated  lane phase, position, pace,
                                                                                                         read-ahead count, wait count,
                                                                                                         band-table register, segment
                                                                                                         result, frame number and raw bit,
                                                                                                         segment size, descriptor words,
                                                                                                         frame, status and cause,
                                                                                                         packetizer handshake, output FIFO
                                                                                                         room
lane[i].lane.in_fifo.write_0..2             ``hsi_in_fifo_write_copy``       8       26     triplicated  write reset state, write pointer
                                                                                                         and its Gray code, header and
                                                                                                         full flags
lane[i].lane.in_fifo.read_0..2              ``hsi_in_fifo_read_copy``        8       24     triplicated  read reset state, read pointer and
                                                                                                         its Gray code
lane[i].lane.in_fifo.walk_0..2              ``hsi_in_fifo_walk_copy``        8       17     triplicated  input FIFO walk step, offset from
                                                                                                         the read pointer, cancel and fix
                                                                                                         flags
lane[i].lane.coder.fifo.pointer_0..2        ``hsi_coder_fifo_pointer_copy``  8       20     triplicated  output FIFO read pointer, count of
                                                                                                         committed words, store flag
lane[i].lane.coder.fifo.walk_0..2           ``hsi_coder_fifo_walk_copy``     8       17     triplicated  output FIFO walk step, offset from
                                                                                                         the read pointer, fix flag
lane[i].lane.coder.adapt.walk_0..2          ``hsi_coder_adapt_walk_copy``    8       13     triplicated  accumulator walk address, walk
                                                                                                         flags of coder stages 1 to 5
lane[i].lane.predictor.scrub_0..2           ``hsi_pred_scrub_copy``          8       22     triplicated  predictor scrub walk step, memory,
                                                                                                         address, fix and cancel flags
packetizer.packet_ram.walk_0..2             ``hsi_pkt_walk_copy``            1       20     triplicated  packet FIFO walk step, address,
                                                                                                         occupancy, cancel and fix flags
packetizer.core_0..2                        ``hsi_pkt_core_copy``            1       213    triplicated  packet state, scan decisions, lane
                                                                                                         flags, pop and lost-packet flags,
                                                                                                         packet FIFO write pointer, read
                                                                                                         pointer crossing and tx reset
                                                                                                         synchronizer (157 flip-flops),
                                                                                                         low four bits of the per-lane
                                                                                                         counts and last entries (56 bits)
packetizer.tx_0..2                          ``hsi_pkt_tx_copy``              1       47     triplicated  tx sequencer, packet FIFO read
                                                                                                         pointer, core reset synchronizer
packetizer.desc_0..2                        ``hsi_pkt_desc_copy``            1       160    triplicated  descriptor queue (96 bits) and its
                                                                                                         four pointers
==========================================  ===============================  ======  =====  ===========  ==================================

The bits are those of one copy in the RTL. The descriptor queue and the
per-lane counts and last entries of the packetizer are distributed RAM, and
the other bits are flip-flops. runs/fault-injection.md, section 9, flips
every bit of one copy of every group once, and forces the votes inside the
copies for one cycle, with no change at any output, and a bit flipped in two
copies is seen at an output in every group that the two-copy runs cover. The
predictor walk is flipped by its unit testbench instead (case scrub-upset).

A copy of the register file or of the supervisor takes the states of all
three copies, votes them with its own voter and forms its whole next state
from that vote. In the register file this includes the register bank, the
LANE_STATUS counters, TIME_HI, the request multiplexer and frame comparator
of the segment grant, and the vote and SECDED decode of the three band-table
words on each port. Each copy receives the command toggle itself, and in the
supervisor the reset toggles, the PLL lock and the clock and line-sync
activity, and every copy votes the three results. An upset of one copy's
voter or next-state logic, a transient or a changed LUT, therefore changes
that copy alone, and the other two outvote it on the next clock.

The counters of these copies vote inside their carry chains
(``hsi_vote_counter``). Each bit of the chain is one half of a CCU2C cell
whose LUT takes the three copies of the bit and forms their majority as the
propagate term, so the vote and the increment share one LUT. The same LUT
loads a preset instead of the vote while the counter restarts. A copy's
chain reads the three copies directly and feeds only that copy's flops, so
an upset of the chain changes that copy alone, as for any other next-state
logic. The chains count the LANE_STATUS fields (256 bits), the time stamp
(64 bits) and the sensor-clock and line-sync idle counts (21 bits). The
simulation models take the majority and add in plain logic, and the carry
cells are built only when SYNTHESIS is defined.

The held SPI command and the lanes' fault causes reach the copies unvoted,
like the other inputs, so they are decoded once outside the copies: the
write and read selects of the register address, the band address and its
range check, the lane select, and for each lane whether it raised any cause
and for each cause whether any lane raised it. An upset of this decode acts
as an upset of the held command or of a lane's cause would, on all three
copies alike. The frame numbers of the segment grant keep only the bits
above the line bits, which are zero at a segment start (LINE_BITS =
log2(SEG_LINES)). The target band and limit of a commit copy write are read
from the broadcast register, which holds them while the write is pending.

The readers outside the copies and their votes are below.

==============================================  ===================================  ====
Reader                                          Voted fields                         Bits
==============================================  ===================================  ====
lanes, segment grant and settings               grant, mode_active, size_active      40
band-table broadcast                            table_band, table_limit              14
receivers' delay settings                       lane_delay                           56
SPI read response                               registers that a read returns,       401
                                                each gated by its read select
SPI response control and band read              read_pending2, park_valid,           16
                                                park_band, park_limit
SPI read of a band limit                        port-B words of the band table       13
interrupt                                       fault                                8
power-on reset of every domain                  power_reset                          1
core power-on reset release                     first_lock                           1
core, tx and rx reset releases                  core_assert, tx_assert, rx_assert    3
tx and rx edge clock controls                   tx_stop, tx_div_rst, rx_stop,        4
                                                rx_div_rst
status levels                                   pll_ok, sensor_lost, core_assert,    5
                                                rx_assert, tx_assert
time-stamp encoder and PPS capture              counter                              64
heartbeat                                       counter[24]                          1
==============================================  ===================================  ====

An upset of a reader's vote reaches that reader alone, for as long as it
lasts. The votes of the table are instances of ``hsi_reader_vote``, which
keeps its hierarchy, because some readers vote the same bits (the read
response and the interrupt, the status levels and the reset releases) and
synthesis would merge two plain voters of the same bits. The vote of the
registers that a read returns (``hsi_select_vote``) gates each voted bit
with the read select of its register in the same LUT, so the read
multiplexer behind it is an OR of the gated bits. The multiplexer and the
read response register (``read_data``) form one copy behind their votes, so
an upset there spoils one register read. The tag echo to the SPI side, the
reset toggles to the supervisor and the lanes' fault levels cross from each
copy and are voted in the receiving domain.

The groups of the FIFO pointers and of the scrub walks (the copies of
``hsi_in_fifo``, ``hsi_coder_fifo``, ``hsi_coder_adapt`` and ``hsi_pkt_ram``)
differ in their votes. Each of their copies votes the three copies itself
and forms its own next state from its own vote, and every consumer takes a
vote of its own (the memory ports the vote of the copies' requests), so no
single voter reaches all three copies. The output FIFO walk copies take the
count of committed words, the store flag and the read issue from the
memory's vote of the pointer copies, and the memory port adds the voted
read pointer and walk offset. The accumulator walk's read slot is a decode
of the lane inputs alone, formed once, which the three copies and the
memory port take like the inputs themselves.
The lane fault bench flips every bit
of copy 0 of each of these lane groups once at a spread cycle, and each walk
bit once more in every step that a clean run passes through, with a live
word at the walk address. It also flips each step and fix bit of a walk in
two copies at once, which the vote passes on, in every such step. Every run
must leave the outputs equal to those of the clean twin, and a walk run must
also see the walk pass its last address within the bound of section 3.4.
The same bench forces one bit of the own vote of each copy of these groups
and of the predictor walk for one clock, a pointer or address bit and a
state or step bit. The forced copy must take a next state that differs from
the clean twin's, and the outputs must stay equal to the clean twin's in
every cycle.
The packetizer fault bench flips every bit of copy 0 of the packet FIFO walk
once at a spread cycle. The Gray pointers
and reset states of the three input FIFO copies on each side cross in one
two-flop synchronizer instance per direction, one bit per flop, and are
voted after the crossing. The pointers and reset states of the input FIFO
keep their configuration value of zero in place of a reset, as before, and
only the upper state bit of each copy is cleared by the side's own reset.
An input FIFO pointer copy votes only its reset state, binary pointer and
flags. Its Gray pointer is not voted, because it is registered from the
copy's next binary pointer in every cycle. A flipped Gray bit therefore
lasts one cycle and reaches only that copy's crossing, which the receiving
side votes.

In the predictor walk each copy
votes the three states itself and forms its own next state, and the
predictor takes one further vote of the three into the registers of its
memory ports. Those port registers, the comparator that cancels a step on a
write to the walk's word and the held word of a write-back are single
copies. The unit testbench case scrub-upset flips one bit of the first copy
in every cycle of a write-back step, every bit in turn, while the walk
repairs 40 row-buffer words, and requires every word of bank 0, the
neighbour store and the band state to end as before the flips. The lane
fault bench flips every bit of the first copy once more at a spread cycle
of a coded run.

No logic that depends on a vote is formed once and shared by the copies of a
group.

A lane controller copy votes the state of the three copies itself, and
forms its next state and every condition on it (band step, open event,
time-out, word load, line bits of the frame check) from its own vote. No
logic that depends on a vote is shared by two copies, so a transient or a
configuration upset in a copy's voter or conditions changes that copy alone,
which is outvoted on the next clock. Each copy keeps the lane's read-ahead
count and pending pop (section 5.2) and a register of the broadcast band.

The wait count of section 9.3 is the one exception to the vote. Each copy
shifts its own count, because the time-out is its only reader. A flipped
count moves the time-out of its own copy alone, which the other two outvote,
and the copy clears the count again at the next restart of the voted state,
at the latest 65,535 cycles later. The short waits of STOP (2 cycles) and
ABANDON (3 cycles) are counted in the voted pace count. The lane fault bench
sets the count of one copy to its time-out state in REQUEST, RUN and CLOSE,
in each copy in turn, and the outputs must stay equal to the clean twin's.
The same set in all three copies in RUN must fail that check.

The lane inputs reach the three copies unvoted. Those that depend on no
vote are decoded once, beside the copies: the head word's boundary test
(a header word with zero line bits, no double-bit error, ``sensor_lost`` and
``sync_missing`` low) and the two room tests of the free count. The upper
part of the frame check, the head word's frame above its line bits against
``check_frame`` and the abnormal-end bit, is also formed once, and each copy
adds the comparison of the line bits against its own row. The other lane
inputs (FIFO valid, the head word's flags and frame, ``seg_done``,
``seg_words`` and the broadcast band) reach the copies as they are.

Every consumer of the lane controller votes the three copies with a voter of
its own, placed beside it. Each of these voters keeps its hierarchy
(``hsi_lane_vote``), because synthesis would otherwise merge two consumers'
votes of the same bits into one. A transient in one of them reaches its own
consumer only, as an upset of that consumer's input would. The votes are
below, with their widths at SEG_LINES = 64. The line bits of the frame
numbers are zero and are not voted.

==================  ========================================  ==========================================
Voter               Consumer                                  Bits
==================  ========================================  ==========================================
vote_predictor      predictor, sample, forwarded band,        issue, band, column, row, last, raw,
                    descriptor line and sample counts         init_valid, pred_clear (27)
vote_coder          coder                                     start, raw, init_valid, flush, clear (5)
vote_packetizer     packetizer, single-copy segment           phase, desc_shown, sent, frame number,
                    registers                                 descriptor words, frame, status and
                                                              cause (76)
vote_registers      register file                             phase, sent, truncated, cause, frame
                                                              number (34)
vote_ahead          input FIFO pop and read-ahead pair        read-ahead count, pending pop (3)
==================  ========================================  ==========================================

The packetizer groups share no vote and no decision. Every copy takes the
state of the three copies of its group, the packet counts read from their
registers, the pointers of the three descriptor-queue copies and the outputs
of the three reset synchronizers of its domain (section 8.2). It votes them
itself and forms its own next state, scan decisions, room flags and pop
decode from its own votes. The registers that a copy rewrites in every cycle
from its votes alone (in the core copies the scan view, room flags, retire
event, finish, close and write flags, in the tx copies the start and read
decisions, the descriptor length, the pop and the acknowledgement) are read
from the copy's own state and are not voted. An upset of one of them changes
that copy's next state for one cycle, like an upset of its voter. Copy k of
the descriptor queue takes its push, retire, pop, acknowledgement and clear
from copy k of the core and tx groups. An upset of one copy's voters,
decisions or rewritten registers therefore changes that copy and at most the
queue copy of the same index, and both are outvoted on the next clock. Only
the per-lane values decoded from the lanes' ports alone (an open segment
with 64 or more words in the output FIFO, a descriptor word count above zero
and of 64 or more, and bits 9 to 0 of that count) are formed once and read
by the three core copies, like the ports themselves. The eight-way
selections of the copies and of the packet words end in the slice's PFUMX,
which ``hsi_pkt_select`` instantiates because the flow maps without wide
LUTs.

Each consumer outside the packetizer copies votes the three copies in a
voter of its own (``hsi_pkt_vote``), which keeps its hierarchy so that
synthesis cannot merge the votes of two consumers. The consumer votes are
below.

============  ======  ================================================================
Vote          Bits    Consumer
============  ======  ================================================================
pop_vote      8       the lanes' ``out_pop``, decoded per lane inside each copy
close_vote    8       the lanes' ``desc_pop``
lost_vote     8       the lanes' ``packet_double``
word_vote     51      packet words, packet FIFO write enable and address
line_vote     15      packet FIFO read port, emission stage, corrected-error toggle
============  ======  ================================================================

Each band-table copy is a block RAM of its own, read with a bitwise vote. The
frame number and raw bit of a lane controller copy, its segment size and the
words, frame, status and cause of its descriptor are loaded once or twice per
segment and are voted at every reader, but they are not rewritten from the
vote. A flipped copy stays masked until it is reloaded in the next segment,
so two upsets of the same bit in two copies within one segment are not
covered. The same holds for the low count bits and last entries of the
packetizer copies until the lane's next packet or push rewrites them. The
descriptor's word count frames the packets and its frame number labels the
segment, so both stay in the copies. A lane never sets cause bit 5, which
the packetizer reads as a closing descriptor, so the copies hold that bit at
zero.

The lane registers with a single copy are below. An upset in one of them
spoils at most the segment it hits. The segment registers are loaded from
the packetizer's vote, in LATCH, in HUNT or at the push, and the descriptor's
line and sample counts from the predictor's vote of the position, which
stands still from the segment's end until the next LATCH.

============================  =====  ========================================================
Register                      Bits   Reason for a single copy
============================  =====  ========================================================
segment_time, desc_time       72     SECDED codeword, corrected in the trailer
segment_mode, desc_mode       8      trailer only
desc_lines, desc_samples      7, 20  trailer only
check_frame                   20     read by the frame check of the line headers alone, and
                                     loaded in every cycle of HUNT. An upset makes the
                                     segment's next line header fail the check, which
                                     truncates that segment with cause 1.
word_limit                    19     read by the coder only at ``start``. An upset between
                                     LATCH and ``start`` moves the size limit of that segment
                                     alone.
ahead_word[0..1]              37     SECDED codeword, corrected at the head
sample                        14     datapath, read only with ``issue``
table_limit_q, init_limit     6      datapath of the init entries
init_band                     8      datapath, loaded from the predictor's vote of the band
============================  =====  ========================================================

The packetizer register with a single copy besides its datapath is below.
An upset in it spoils at most the packets of one segment.

============================  =====  ========================================================
Register                      Bits   Reason for a single copy
============================  =====  ========================================================
packet_count[0..7]            112    full packet count, read only into the headers and the
                                     trailer of its own segment, zero for a fresh lane
                                     (section 6.5)
============================  =====  ========================================================

The packetizer fault bench flips each bit of the packet count of the lane
being written in the first payload word of a data packet. The lanes' ports
must stay equal to the clean twin's in every cycle, every segment must
close, and the packets that differ from the clean twin's must all belong to
one segment. A run that flips the same bit of all eight counts at once must
fail that check. The bench also sends a time codeword with one flipped bit,
which must leave the downlink unchanged, and with two, which must damage one
trailer and send it again marked, with every segment closed.
The lane fault bench also flips the flip-flops of a lane outside the copies,
the datapath and the single-copy registers above, at 8 bands and 2 lines a
segment. Their list is drawn from the elaborated RTL by
``tb/fault/datapath.py`` into ``tb/fault/lane_datapath.txt``, and the bench
fails when the list no longer matches the RTL. Every register and every
field of the predictor context gets at least one flip, one for each 32 bits
and at most three, once each, 200 to 4,400 cycles after the segment of frame
2 opens. The segment hit may differ from the clean twin's, but every other
segment must equal it, descriptor and words, and the lane must close every
segment, so that the word stream splits exactly at the descriptors' word
counts.

The receiver fault bench flips every bit of the line copy once more in
APPLY, where the quad count runs. The receivers keep one register of their
line state outside the copies, below. The bench flips each of its bits
early, in the middle and near the end of a line, and requires every line to
equal the clean twin's or to be flagged to the lane controller (abnormal-end
bit, short, or long with the line's samples intact), the other lanes and the
delay settings to stay equal, and the last line to be clean again. It also
flips the pair phase in all three copies, which shifts the pairs of a line
without a flag, and requires the check to report that line.

============================  =====  ========================================================
Register                      Bits   Reason for a single copy
============================  =====  ========================================================
samples_left                  15     datapath, an upset makes its line short or long, and the
                                     lane controller truncates the segment (section 4.2)
============================  =====  ========================================================

The synchronizers of triplicated state cross each copy alone and vote after
the crossing, so no synchronizer is fed through a voter. The packetizer's
core and tx resets cross the same way, through one synchronizer in each copy
of the receiving side.

The power-on count and the power-on reset flop are held in the supervisor
copies and cleared by the reset pin, and the power-on reset of every domain
is the vote of the three flops. In the host and the supervisor the held SPI
command and its decode, the decode of the lanes' fault causes, the
status-level synchronizers, the clock dividers and the registers of the
time-stamp crossing (section 8.6) are single copies.

10.2 Naming and Checks
~~~~~~~~~~~~~~~~~~~~~~

The module of a copy has a name ending in ``_copy`` and carries
``keep_hierarchy``. Its three instances sit in one parent and are named
<group>_0, <group>_1 and <group>_2. ``scripts/check_tmr.py`` also accepts the
instance names of a generate loop with the index in brackets, but the
floorplan script and its check need the suffix, and every group of the RTL
uses it. Synthesis reads the RTL with
``read_slang --keep-hierarchy``, because read_slang otherwise flattens at
elaboration and the copies would be merged. ``scripts/check_tmr.py`` fails
unless every group of the synthesized netlist has exactly the copies 0, 1 and
2 of one module with equal, nonzero flip-flop counts, and on a missing or
unparsable file, on zero groups and on a copy that was flattened. It also
reads the group table of section 10.1 and fails unless the netlist holds
exactly as many groups of each copy module as the table lists as
triplicated, and on a copy module that the table does not list.
``scripts/check_tmr_selftest.py`` shows it failing on a netlist in which
synthesis flattened and merged the copies, and on a table with one group
more or one group fewer than the netlist.

10.3 Floorplan
~~~~~~~~~~~~~~

The pre-place script ``flow/floorplan.py`` fixes the cells of each copy to
sites inside a rectangular region of its own before the placer runs. Every
state bit of a copy is read by the voters of all three copies, so each vote
net crosses every row or column between the first and the last copy of its
group. Each row or column boundary of a logic tile is crossed by 84 wires
(V01, V02 and V06, or H01, H02 and H06, both ways). The copies are therefore
thin slabs, stacked 10 tiles apart across their narrow side, and a group's
slabs are as long as its votes need. Lanes 0 to 3 with the supervisor and
frame groups form the upper tier of rows, lanes 4 to 7 with the packetizer
groups the lower one, and the host copies stand side by side in column
strips at the right, so that no two of these stacks send the votes between
their copies across the same tile boundaries. The regions are below.

==========================  =====================  ===========================
Copy                        Rows of copy 0, 1, 2   Columns
==========================  =====================  ===========================
Lane i, i = 0 to 3          2-8, 19-26, 37-43      2 + 18i to 19 + 18i
Lane i, i = 4 to 7          50-56, 67-74, 85-91    2 + 17(i - 4) to
                                                   18 + 17(i - 4)
Supervisor, receiver frame  2-8, 19-26, 37-43      74 to 89
Packetizer groups           50-56, 67-74, 85-91    70 to 89
Host                        12-68                  90-94, 105-109, 120-124
==========================  =====================  ===========================

Every slab has seven logic rows, and the middle slab of each tier holds the
block RAM row 22 or 70. A lane region holds the copies of the lane's
controller, FIFO pointers and walks and of its tap's receiver line state,
about 760 LUTs and 340 flip-flops in 119 or 126 tiles. A host strip holds
1,380 LUTs and 640 flip-flops in 265 tiles, and its band-table block RAM is
placed on a free block RAM site inside the strip. A group of any other name
whose copies hold block RAMs or multipliers also takes the host strips,
because in a slab its block RAM would lie in the rows of a sister copy.

The vote nets of each stack, counted in the packed netlist, and the share of
the 84 wires per tile boundary that they take where they cross, if spread
over the length of their regions, are below. ``scripts/report_votes.py``
counts the same on a placement (placed-before-route.json), over the extent
of the placed copies, together with the row and column boundaries that the
most vote nets cross.

==========================  =========  ==========  =========
Stack                       Votes      Boundary    Share
==========================  =========  ==========  =========
Lane, upper tier            764        18 columns  51 %
Lane, lower tier            764        17 columns  54 %
Supervisor, receiver frame  529        16 columns  39 %
Packetizer groups           718        20 columns  43 %
Host                        2,205      53 rows     50 %
==========================  =========  ==========  =========

nextpnr-ecp5 places some cells as one cluster: a carry chain, a distributed
RAM with its write cell, the two LUTs of a LUT5, and a flip-flop with the
LUT that drives its data input DI. The script rebuilds these clusters from
the packed netlist and binds each cluster of a copy whole, with user
strength, to sites of the copy's region. A bind is kept only where the
architecture accepts the tile, which requires one clock and one LSR signal
for every flip-flop of a tile and one clock enable for every slice. Clusters
are taken widest first and then by clock and LSR signal. A copy's cells
include those of the modules kept inside it (the select stages of
``hsi_pkt_select``). A tile takes at most a quarter more LUTs or flip-flops
than the average of its region, unless a cluster fits nowhere else, so each
copy is spread over its region. Copy 0 of every group is fixed first, and a
cluster of copy 1 or 2 first tries the tile in the same place of its region
as its counterpart, so that a vote net runs straight across the gap. The
script then checks every DI pair and carry link of the fixed cells, and
fails on a fixed cell outside its region and on any cell of a copy that is
not bound, found by its hierarchy or by the instance prefix of its name. The
static placer places the rest of the image around the fixed copies and may
use the sites that they leave free. Every copy cell is also constrained to
its region, because the static legaliser can rip up a bound cell that is not
in a cluster.

A shared carry chain whose sum is registered in all three copies would be
tied to three regions, so before placement ``flow/buffer_copy_inputs.py``
puts a LUT4 buffer on every copy input driven by a carry or distributed-RAM
output of shared logic. A shared LUT that drives a copy flip-flop through
DI is fixed with that flip-flop, and a cluster still tied to two regions
stops the run with its name. ``scripts/check_floorplan.py`` reads the placed
netlist and fails unless the bounding boxes of every two copies of a group
are at least 10 tiles apart (the larger of the x and y gaps). Every
sign-off run places with the regions (section 11.6). ``make
pnr-diagnostic`` places without them, and its floorplan check fails
(section 14, point 7).

11 Crossing and Hold Checks
---------------------------

nextpnr-ecp5 times the setup paths of each clock. It does not time paths
between clocks from different sources, ignores set_false_path and reports no
hold analysis. The place-and-route run therefore executes
``flow/post_route.py`` on the routed design inside nextpnr. The script writes
``crossings.json`` and ``hold.json`` into the run directory, and
``scripts/check_cdc.py`` and ``scripts/check_hold.py`` read them. A missing or
unreadable report, an unknown cell type or a combinational loop fails the
run.

11.1 Delay Model
~~~~~~~~~~~~~~~~

The script uses the delay model of nextpnr-ecp5 for speed grade 7. Cell arcs,
clock-to-out, setup and hold come from the timing database from which the
nextpnr chip database is built, looked up as nextpnr looks them up. Routing
delays are the sums of the min and max delays of the pips bound to each net.
On every non-global connection the max sum must equal the delay that nextpnr
reports, or the script stops. ``scripts/check_timing_model.py`` compares every
cell arc, setup/hold pair and routed connection with the SDF that nextpnr
writes in the same run. The values that the model holds for each kind of
number are below.

=================================  ==========================================
Number                             Values in the model
=================================  ==========================================
Routing of a net                   min and max, per pip
Slice logic and carry arcs         min and max
Flip-flop clock-to-out and hold    min and max
Block RAM clock-to-out and hold    one value (min equals max)
I/O register clock-to-out          0.5 ns, one value
I/O register setup and hold        0.1 ns and 0, one value
Distributed RAM, WCK to F          min and max, absent from nextpnr's model
=================================  ==========================================

nextpnr times a net on the global network as zero delay. The script sums
the pips of the global tree instead, so the clock arrival at every clock pin
is known.

11.2 Crossings
~~~~~~~~~~~~~~

A crossing is a path from a register output clocked by one clock net to a
register or RAM input clocked by another, through any logic. Register
outputs are flip-flops, I/O registers, block RAM outputs and the stored word
of a distributed RAM. The crossing delay is the data path only
(clock-to-out, routing and logic, all at max), without clock insertion. Paths
from pins and from the PLL lock output into registers are listed as inputs.

Every crossing and every input must be covered by a line of
``constraints/crossings.txt``. A line gives the source and destination
domains, a pattern for the destination pins and the structure, of the kinds
below.

=======  ==================================================================
Kind     Structure and rule
=======  ==================================================================
sync2    first stage of a two-flop synchronizer, one source register, named
         ``meta`` or carrying ``async_reg``
gray     Gray-coded pointer bit into a two-flop synchronizer, same rules
held     data held in the source domain and captured under a synchronized
         toggle
reset    asynchronous reset pin of the destination register
io       pin sampled on a clock that the board relates to it (inputs only)
=======  ==================================================================

Logic between the source register and a synchronizer is allowed when it has
no other input from the source domain, and the check reports it. Synchronizer
registers are recognized by the name ``meta`` or by the ``async_reg``
attribute of their output net, so synthesis must keep that net and its
attribute.

The bound of every crossing is one period of the faster clock of the pair, so
the bits of a pointer or a held word never arrive more than one cycle apart.
A list line with a looser bound fails, as does a line that covers nothing.
The bounds of the domain pairs are below.

====================================  =========
Domain pair                           Bound
====================================  =========
osc and core, spi and core            13.333 ns
rx_sclk or tx_sclk and core           10.000 ns
osc and rx_sclk, osc and tx_sclk      10.000 ns
osc and spi                           40.000 ns
====================================  =========

The list is also checked in CI, on the packed netlist before placement
(``make crossings``). nextpnr runs ``flow/list_crossings.py``, which packs
the design with the carry trim and copy-input buffers of the place-and-route
run and then runs ``flow/post_route.py`` in its packed stage. That stage
finds the crossings and inputs as above and writes ``crossings.json``
without delays. ``scripts/check_cdc.py --packed`` applies every rule of this
section except the bounds, so an unlisted crossing fails without a routed
image. A packed report given to the routed check, or a routed one given to
``--packed``, fails. On the cases of ``scripts/timing_cases.sh`` the packed
and routed netlists have the same crossings and inputs, and the packed check
fails on an unlisted bus and on a line that covers nothing. The full image
has not been compared in the same way, because no image of the current RTL
has been routed.

11.3 Hold
~~~~~~~~~

For every register-to-register path within one clock net, the hold slack is
the earliest data arrival minus the latest required time. The arrival is the
launch clock insertion, clock-to-out, routing and logic, all at min. The
required time is the capture clock insertion at max plus the hold time at
max. Fast and slow values are mixed on purpose, to stand for on-chip
variation. The report also gives the slack with every value at min and the
credit of the clock pips shared by launch and capture for the ten worst
paths. The check uses neither. It fails on any negative slack and when no
path was analysed.

11.4 Limits
~~~~~~~~~~~

The crossing check cannot see the following:

- the crossing through a block RAM array written on one clock and read on
  another, which is no path (the pointers that guard it are checked);
- whether a pointer is Gray coded, whether held data stays still while its
  toggle crosses, and the handshake protocol, which are left to simulation;
- reconvergence of bits synchronized separately;
- the release of an asynchronous reset in the destination domain;
- the timing of pins against the board, and the edge clock paths inside the
  I/O logic;
- the control inputs of clock cells (ECLKSYNCB STOP, CLKDIVF RST), which are
  no register inputs;
- synchronizer MTBF.

The hold check does not cover I/O timing, applies no derating beyond the
min and max values of the model, and gives a path between opposite edges of
one clock no half-period credit. Paths between tx_eclk and tx_sclk, or
rx_eclk and rx_sclk, inside the I/O logic are not timed by either check.

11.5 Synthesis and Packing Settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 places a CCU2C of its own in front of every carry chain whose
carry-in is connected, to a constant as well, and behind every chain whose
last carry-out is connected, whether or not anything reads it. Each such
cell takes two logic cells. In the triplicated image synthesized with
``synth_ecp5 -nowidelut`` alone, the packer added 2,960 of them (5,920
logic cells, 6.0 % of the packed design). In the packed netlist that was
sorted cell by cell, 1,462 of its 2,956 started a chain with a constant
carry-in and 1,151 ended a chain whose carry-out nothing read.

The flow therefore has the three settings below. None of them touches the
hierarchy, so the copies stay separate modules as section 10.2 requires.

================================  =============================================
Setting                           Effect
================================  =============================================
``synth_ecp5 -cmp2softlogic``     a comparison with a constant is made in LUTs,
                                  without a chain
``flow/ccu2c_alu_map.v``          an adder wider than 4 bits with a constant
                                  carry-in makes the carry-in in the first half
                                  of its first CCU2C and, at an even width,
                                  brings the carry-out to the sum output of a
                                  spare last half
``flow/trim_carry_ends.py``       run by nextpnr before packing, it unconnects
                                  a COUT that nothing reads and the constant
                                  CIN of a CCU2C whose first half ignores it
================================  =============================================

The first half of a CCU2C ignores its CIN when INJECT1_0 is "NO", its LUT4
is 0 for every value of its non-constant inputs and nothing reads S0. Its
carry-out is then its LUT2 alone, which is also how the packer's own
feed-in starts a chain. The Verilog netlist keeps these pins connected, so
simulations of the netlist are unchanged. ``scripts/check_carry_map.py``
synthesizes the adders and comparators of tests/cases/carry_map with the
map and compares the netlist with its source on 100,000 random vectors in
Icarus. With ``--plant`` it inverts the carry-in half of the map and must
fail.

With the three settings the image at 160 bands packs into 95,075 logic
cells (113.7 %) instead of 99,046 (118.4 %), and the packer adds 120
CCU2C. The LUT equivalents of the synthesized netlist rise from 91,172 to
92,881, because the carry-in halves that the packer added before are now
in the netlist. On the integrated image of runs/synth-05-area.md the hook
unconnects 1,091 carry-outs and 1,043 carry-ins of its 7,902 CCU2C.

11.6 Sign-off Runs
~~~~~~~~~~~~~~~~~~

``make pnr-regions`` places and routes one seed with the copies fixed in
their regions (section 10.3). ``make pnr-seeds`` runs seeds 1 to 4 in this
way side by side, and ``make bitstream`` packs the configuration of the
committed seed's run. The bitstream target routes that seed first when its
run folder holds no result newer than the netlist, and it stops when the run
failed a check. These runs pass nextpnr no option that lets a failed check
pass (``--timing-allow-fail``, an allow-unconstrained option or
``--force``). On a missed clock nextpnr-ecp5 0.11 then logs an error and
exits with 1, but it still runs the post-route script and writes its report,
placed netlist and configuration, so every check below still runs and
reports. ``flow/pnr.sh`` writes one line for each check into ``checks.txt``
of the run folder, and the run passes only when every line ends in pass. The
checks are below.

============  ==============================================================
Check         Passes when
============  ==============================================================
regions       the copies were fixed in their regions (``PNR_REGIONS=1``)
sign-off      the run was not a diagnostic one (no ``PNR_DIAGNOSTIC=1``)
nextpnr       nextpnr exited with 0
timing        ``scripts/report_pnr.py`` finds nextpnr's exit status 0, no
              error in its log and every clock of its report met
utilization   ``scripts/report_util.py`` reads the placed netlist
floorplan     ``scripts/check_floorplan.py`` passes (section 10.3)
votes         ``scripts/report_votes.py`` counts the vote nets of the
              placement before routing (section 10.3)
crossings     ``scripts/check_cdc.py`` passes (section 11.2)
hold          ``scripts/check_hold.py`` passes (section 11.3)
pins          ``scripts/check_lpf.py`` passes (section 12)
============  ==============================================================

``scripts/report_seeds.py`` passes the seeds when the committed seed and at
least one other pass. It fails a run whose folder lacks its status, its
``checks.txt`` or any line of the table, and it prints every failing line
with the run. ``make pnr-diagnostic`` places one seed without the regions
and is used by no sign-off target. With ``PNR_DIAGNOSTIC=1`` it also passes
``--timing-allow-fail``. ``flow/pnr.sh`` refuses such an option in
``PNR_OPTIONS`` unless the run is a diagnostic one, and ``flow/release.sh``
clears the ``PNR_`` settings that ``flow/pnr.sh`` reads.

``scripts/check_flow.py`` follows the sign-off targets of the Makefile and
the make calls of ``flow/release.sh`` through prerequisites and recursive
calls to every ``flow/pnr.sh`` command. It fails unless each of these sets
``PNR_REGIONS=1`` and ``PNR_DIAGNOSTIC=0``, ``make pnr-seeds`` and ``make
bitstream`` reach one, the bitstream is packed from that run, and no recipe
on the way or line of the release script holds such an option. It then
runs ``flow/pnr.sh`` with stub tools and fails when nextpnr would be called
without the floorplan script or with such an option, also when
``PNR_OPTIONS`` asks for one. The check self-test runs it in CI, on the
flow and on a flow whose seed runs place without the regions and pass
``--timing-allow-fail``. It does not read ``flow/ooc/predictor.sh``, whose
out-of-context study of the predictor passes ``--timing-allow-fail``.

12 Pin and Bank Plan
--------------------

12.1 Banks
~~~~~~~~~~

The pinout follows the sides of the board. The sensor harness enters on the
left and the downlink harness leaves on the right, both at 2.5 V, and the
housekeeping connector sits on top at 3.3 V. The VCCIO of every bank that
carries a signal of the image is below.

======  =======  =====  =========================================================
Bank    Side     VCCIO  Signals
======  =======  =====  =========================================================
0       top      3.3 V  SPI, reset, PPS, interrupt
1       top      3.3 V  25 MHz oscillator, status outputs
3       right    2.5 V  downlink clock, frame and 8 data pairs, LVDS outputs
6       left     2.5 V  sensor clock, line sync and 8 taps, LVDS inputs
======  =======  =====  =========================================================

Banks 2, 4 and 7 carry no signal of the image. Bank 8 holds the configuration
pins. In the CABGA554 package each of banks 3 and 6 bonds 12 A/B pairs (rows
47 to 56 and 71 to 92 of the device, rows 59 to 68 are not bonded), so each
side keeps two spare pairs.

12.2 Sensor, Bank 6
~~~~~~~~~~~~~~~~~~~

Every sensor pair is an LVDS input (``IO_TYPE=LVDS``) on the true pin (A) of an
A/B pair, with the internal 100-ohm differential termination
(``DIFFRESISTOR=100``). The complement pin follows the true pin and is not
named in the constraints. The sensor clock uses the PCLKT6_1 pair, which
drives the bank's edge clock directly. The pins are below.

===============  ======  ==========  ========  =========  ==============
Port             Pin     Complement  Row       DQS group  Pin function
===============  ======  ==========  ========  =========  ==============
sen_clk          H3      J3          47        LDQ53      PCLKT6_1
sen_sync         K2      J1          50        LDQ53      GR_PCLK6_0
sen_data[0]      L2      M1          53        LDQ53      LDQS53
sen_data[1]      N1      N2          56        LDQ53      VREF1_6 on N2
sen_data[2]      P4      P5          71        LDQ77
sen_data[3]      R4      T5          74        LDQ77
sen_data[4]      V4      U5          77        LDQ77      LDQS77
sen_data[5]      W4      V6          80        LDQ77
sen_data[6]      T3      U3          83        LDQ89
sen_data[7]      P2      P1          86        LDQ89
spare            V1      U2          89        LDQ89      LDQS89
spare            V3      W1          92        LDQ89
===============  ======  ==========  ========  =========  ==============

Pin N2 is also VREF1_6. The bank needs no reference voltage, because LVDS
inputs are differential, so the pin is used as the complement of
sen_data[1].

12.3 Downlink, Bank 3
~~~~~~~~~~~~~~~~~~~~~

Every downlink pair is a true LVDS output (``IO_TYPE=LVDS``) on the A pin of
an A/B pair of the right side, driven by an ODDRX2F. The pins mirror those of
bank 6 and are below.

===============  ======  ==========  ========  =========  ==============
Port             Pin     Complement  Row       DQS group  Pin function
===============  ======  ==========  ========  =========  ==============
dl_clk           H24     J24         47        RDQ53      PCLKT3_1
dl_frame         K25     J26         50        RDQ53      GR_PCLK3_0
dl_data[0]       L25     M26         53        RDQ53      RDQS53
dl_data[1]       N26     N25         56        RDQ53      VREF1_3 on N25
dl_data[2]       P23     P22         71        RDQ77
dl_data[3]       R23     T22         74        RDQ77
dl_data[4]       V23     U22         77        RDQ77      RDQS77
dl_data[5]       W23     V21         80        RDQ77
dl_data[6]       T24     U24         83        RDQ89
dl_data[7]       P25     P26         86        RDQ89
spare            V26     U25         89        RDQ89      RDQS89
spare            V24     W26         92        RDQ89
===============  ======  ==========  ========  =========  ==============

12.4 Housekeeping, Banks 0 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every housekeeping pin is LVCMOS33. The oscillator and SCK use PCLK pins so
that both reach the primary clock network without general routing. The pins
are below.

===============  ======  ====  ===========  ==============================
Port             Pin     Bank  Function     Setting
===============  ======  ====  ===========  ==============================
osc_clk          D13     1     PCLKT1_0
spi_sck          A12     0     PCLKT0_0
spi_cs_n         C10     0                  pull-up
spi_mosi         B10     0
spi_miso         A10     0                  8 mA
reset_n          E10     0                  pull-up
pps              D10     0                  pull-down
irq              A11     0                  8 mA
status_led[0]    B13     1                  8 mA, PLL locked
status_led[1]    B14     1                  8 mA, sensor clock active
status_led[2]    A14     1                  8 mA, a FAULT bit is set
status_led[3]    A15     1                  8 mA, heartbeat
===============  ======  ====  ===========  ==============================

The heartbeat is bit 24 of the time stamp, so it toggles every 0.67 s.

12.5 Edge Clocks and PLL
~~~~~~~~~~~~~~~~~~~~~~~~

Banks 3 and 6 each have edge clocks that reach every IOLOGIC site of their
bank (ECP5 and ECP5-5G High-Speed I/O Interface, section 3.1). The receiver
uses one edge clock of bank 6, driven from the sensor clock's PCLK pin through
an ECLKSYNCB, with a CLKDIVF for rx_sclk. The downlink uses one edge clock of
bank 3, driven from the PLL's CLKOS through an ECLKSYNCB, with a CLKDIVF for
tx_sclk. The second edge clock of each bank is free.

The PLL that drives the bank 3 edge clock is the lower-right PLL
(``EHXPLL_LR``, site X124/Y94), which sits next to bank 3, so the 200 MHz
CLKOS stays on the right edge of the device. The site is fixed by a ``BEL``
attribute on the PLL instance, because nextpnr-ecp5 0.11 ignores a LOCATE of
a PLL in the LPF without a message. Pin A24 of bank 1 (URC_GPLL1T_IN), the
dedicated input of the upper-right PLL, is left free. Every clock has a
FREQUENCY constraint in constraints/hsi.lpf.

12.6 Skeleton Results
~~~~~~~~~~~~~~~~~~~~~

The pin and clock plan was first routed as a skeleton: hsi_top with the host
port, register file and supervisor in full, and placeholder receiver, lane and
packetizer units that contain the real IDDRX2F, DELAYF and ODDRX2F cells. It
was synthesized with ``synth_ecp5 -nowidelut`` and placed and routed with
nextpnr-ecp5 0.11 and these constraints. The maximum frequencies that nextpnr
reported after routing are below, in MHz.

===========================  ========  ========  ========  ========  ========
Run                          core_clk  tx_sclk   rx_sclk   osc_clk   spi_sck
===========================  ========  ========  ========  ========  ========
PLL LR, default seed         90.50     395.41    177.87    142.82    77.17
PLL LR, seed 2               89.63     359.71    187.62    150.13    81.38
PLL UR (placer's choice)     90.02     314.07    203.42    150.81    82.21
PLL LR, real packetizer      95.08     130.98    256.08    138.20    82.10
Target                       75        100       100       25        10
===========================  ========  ========  ========  ========  ========

Every I/O was placed on its pin, every IDDRX2F, DELAYF and ODDRX2F was packed
into the IOLOGIC site of its pin, and both edge clocks were promoted to ECLK0
of their banks and routed by dedicated routing. The placeholder units carry
no real load, so these figures prove the I/O and clock structure only, not
the timing of the full image.

12.7 Sensor Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Each tap is sampled by its IDDRX2F on both edges of rx_eclk, which is the
forwarded sensor clock through the bank 6 edge clock. The sensor is assumed
to send its data edge aligned with its clock, because no sensor data sheet is
in the project. The sample point of each tap is set by
its own DELAYF (LANE_DELAY i), which delays the data against the clock, and
the host finds it by the calibration of section 12.8. Every static offset
between a data pair and the clock, on the board or inside the device, moves
the eye along the delay settings and is removed by the calibration. Only what
varies from edge to edge, or after the calibration, is charged to the budget.

The DELAYF figures used in this section are below.

===============================  ==============  ========  ========================================
Quantity                         Value           Kind      Source
===============================  ==============  ========  ========================================
Settings                         128 (0 to 127)  derived   7-bit DEL_VALUE and LANE_DELAY field
Step                             25 ps           assumed   no step figure was found in the ECP5 and
                                                           ECP5-5G Family Data Sheet material
                                                           available to the project
Range                            3,175 ps        derived   127 steps, 1.27 bit periods
===============================  ==============  ========  ========================================

The budget of one tap at its calibrated sample point is below, in ps. Static
skews are listed with a charge of zero.

=====================================================  ======  ========  ==========================================
Item                                                   Charge  Kind      Source
=====================================================  ======  ========  ==========================================
Bit period, 400 Mb/s on both edges of 200 MHz          2,500   derived   section 4.1
Spread of the sensor's data edges against its clock,   800     assumed   no sensor data sheet is in the project
peak to peak (data-valid window 1,700)
Random jitter, 15 ps rms on each edge, at 7 sigma      210     assumed   no sensor or board jitter figure
on both sides of the eye
Eye at the IDDRX2F                                     1,490   derived
Setup plus hold of the IDDRX2F (320 + 320)             640     assumed   ECP5 and ECP5-5G High-Speed I/O
                                                                         Interface, section 5.13.2,
                                                                         GDDRX2_RX.ECLK.Centered at 400 MHz,
                                                                         quoted from the External Switching
                                                                         Characteristics of the ECP5 and
                                                                         ECP5-5G Family Data Sheet
Placement of the sample point, half a step             13      derived   from the assumed step
on the worse side
Drift of the sample point after calibration, delay     200     assumed   no figure for the variation of the
line and clock path over temperature and voltage                         delay line was found
Skew of a data pair against the clock pair on the      0       assumed   board figure, removed by calibration
board, 100 ps at most
Skew between taps on the board, 100 ps at most         0       assumed   board figure, removed by calibration
Clock insertion to the edge clock, DELAYF delay at     0       derived   static, removed by calibration
setting 0
Margin left on each side of the sample point           312     derived   (1,490 - 640 - 200) / 2 - 13
=====================================================  ======  ========  ==========================================

The same receive interface with the clock edge aligned and a fixed delay
(GDDRX2_RX.ECLK.Aligned, section 5.13.2 of the same note) needs 688 ps
(tDVA -0.344 ns + 1/2 UI, tDVE 0.344 ns + 1/2 UI at 400 MHz). That figure
holds the fixed delay's own variation, which the calibration replaces with
the drift term above. The note gives both figures for the interface's
maximum speed of 400 MHz, twice the clock used here, and they are used
unchanged.

The line-sync pair has no DELAYF, so its sample point lies wherever the clock
path places it, and a sample on an edge moves the seen rise by one bit
period. A rise is detected at most 7 bit periods after its edge (section 4.2),
and the start-of-line word that it announces is complete at least 22 bit
periods after it (8 bit periods of lead and 14 bits of word). The sync pair
therefore needs no calibration.

12.8 Delay Calibration
~~~~~~~~~~~~~~~~~~~~~~

The host calibrates every tap after power-on, with the sensor sending lines.
All eight taps are swept at once, because each has its own LANE_DELAY. For
each setting from 0 to 127 the host proceeds as follows:

1. It writes the setting to LANE_DELAY i. The receiver applies it after the
   tap's next normal line end, or at once while the tap is not locked
   (section 4.3).
2. It waits 41 ms, one segment of 64 lines and one line, so that every
   segment open after the wait was started under the new setting, and reads
   LANE_STATUS i.
3. It waits 120 ms, three segments, and reads LANE_STATUS i again. The
   setting passes when the segments sent count has risen and the faults count
   has not.

A tap that cannot lock at a setting writes no line header, so its lane opens
no segment and the segments sent count stays. A line lost, cut short, too
long or marked by the abnormal-end bit truncates the open segment with cause
1 (section 9.2), which raises the faults count. That count stops at 255, so a
sweep in which it reaches 255 must be repeated after a power-on. The host
then writes the middle setting of the longest run of passing settings, the
lower one of the two middle settings when the run has an even length. A
sweep takes 20.6 s.

The checks of step 3 see a bit error only when it falls in a start-of-line
word, in the word after the last sample, or in the blanking just before a
start-of-line word. Errors inside the samples are not seen. The passing run
is therefore wider than the error-free run by a few settings at both ends,
which moves its middle little, and the margin of section 12.7 covers the
difference.

The delay range covers 1.27 bit periods, so an eye is found wherever the
static offsets place it. When an eye center lies within about 30 settings of
either end of the range, the range holds two clipped eyes a bit period
apart, and the middle of the longer one misses its eye's center. The worst
case is two eyes clipped to the same length, with a center at setting 13 or
14. For a passing run W settings wide the chosen setting then lies
(W/2 - 13.5)/2 settings from the center. For the 59-setting eye of section
12.7 that is 8 settings (200 ps), which leaves 112 ps on the worse side. The
testbench sees passing runs of about 69 settings, for which the loss grows to
10 settings (262 ps) and leaves 50 ps. A sweep with a passing run at each end
of the range shows this case to the host.

12.9 Downlink Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every downlink pair, dl_clk included, is driven by an ODDRX2F on the bank 3
edge clock. The dl_clk cell sends the bits 1, 0, 1, 0 in every tx_sclk cycle,
so dl_clk rises at the start of every even bit and falls at the start of
every odd bit. The mass-memory unit thus receives the clock edge aligned with
the data, and it must move its sample point half a bit period (1,250 ps, a
quarter of the dl_clk period) away from each dl_clk edge. Data and clock
leave from one edge clock, so the jitter of the PLL is common to both and is
not charged. The budget at the mass-memory unit's connector is below, in ps.

=====================================================  ======  ========  ==========================================
Item                                                   Charge  Kind      Source
=====================================================  ======  ========  ==========================================
Bit period                                             2,500   derived   tx_eclk at 200 MHz
Output skew of a data or frame pair against dl_clk,    320     assumed   ECP5 and ECP5-5G High-Speed I/O
160 on each side (tDIA, tDIB)                                            Interface, section 5.13.3,
                                                                         GDDRX2_TX.ECLK.Aligned at 400 MHz,
                                                                         quoted from the External Switching
                                                                         Characteristics of the ECP5 and
                                                                         ECP5-5G Family Data Sheet
Board skew of a pair against dl_clk, 100 on each side  200     assumed   board figure
Data-valid window at the mass-memory unit              1,980   derived   valid from 260 to 2,240 after each
                                                                         dl_clk edge
=====================================================  ======  ========  ==========================================

Two data pairs may differ by 520 ps at the connector, the sum of both skews
on both sides. The mass-memory unit must sample each pair within the window
above, with its own setup, hold and clock shift inside it.

12.10 Delay Sweep Testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/run.py io-eye`` runs the receiver of section 4.2 (``hsi_rx`` with eight
lanes of 8 bands) against a source for tap 3 and sweeps that tap's delay
through all 128 settings. The DELAYF model is built with a step of 25 ps
(section 13). The source sends lines with the training, start-of-line and
line-sync timing of section 4.1, with every data edge moved by a uniform term
of 800 ps peak to peak and a Gaussian term, both drawn from a seeded
generator. The forwarded clock reaches the IDDRX2F 300 ps after the data at
setting 0. For each setting the bench waits for ``settings_changed``, skips
one line, and judges the next three lines from the lane's FIFO words by the
line checks of section 9.2 that raise cause 1. It counts the bit errors of
the samples apart. It then applies the calibration rule, writes the chosen
setting and checks four more lines.

The model eye is the range of sample phases that no data edge can reach, 400
ps plus 7 sigma from the nominal edge. The bench fails when the chosen
setting leaves less than the 320 ps of setup and 320 ps of hold inside the
model eye, when a setting inside the model eye saw any error, when the sweep
finds no failing or no passing setting, or when the four lines at the chosen
setting are not clean. A planted run applies the first passing setting under
60 ps rms of jitter, and the margin check must reject it. The results
measured in simulation on seed 1 are below. The margin here is against the
model eye alone, without the placement and drift terms of section 12.7.

============================  ==================  ==================  ==================
Run                           Passing run         Chosen setting      Margin
============================  ==================  ==================  ==================
15 ps rms, middle rule        28 to 96, 1,725 ps  62                  425 ps
60 ps rms, middle rule        30 to 91, 1,550 ps  60                  60 ps
60 ps rms, first rule         30 to 91, 1,550 ps  30                  -690 ps, rejected
15 ps rms, eye clipped by     79 to 127           103                 175 ps
a 1,225 ps offset
============================  ==================  ==================  ==================

At 15 ps rms the settings 28, 29, 95 and 96 passed the line checks with bit
errors in their samples, which shows the blindness of step 3 of the
calibration. The bench models neither setup and hold nor drift, and its
step is the assumed one.

13 Simulation Models
--------------------

The testbenches use behavioral models of the ECP5 cells in ``sim/prims``,
which are never synthesized. Port and parameter names are those of the cells
in Yosys. Each file sets a timescale of 1 ns / 1 ps, and Verilator needs
``--timing`` and ``--timescale 1ns/1ps``. The models are below.

=========  ==================================================================
Cell       Model
=========  ==================================================================
EHXPLLL    Measures the CLKI period. The output selected by FEEDBK_PATH runs
           at f(CLKI) x CLKFB_DIV / CLKI_DIV, and every output at
           f(VCO) / CLKx_DIV. Only outputs whose CLKx_ENABLE is "ENABLED"
           run, all edge-aligned at start. LOCK rises 5 us after the
           reference is stable and falls on RST, STDBY, a stopped CLKI or a
           period change above 0.5 %. A testbench forces loss of lock by
           setting the model's ``lose_lock`` variable. Phase, trim, dynamic
           phase, ENCLKx and CLKFB are not modeled.
ECLKSYNCB  ECLKO follows ECLKI with zero delay. STOP is taken at a falling
           edge, so the clock stops and restarts low without a runt pulse.
CLKDIVF    DIV "2.0" only. RST holds CDIVX low, and the first CLKI rising
           edge after it drives CDIVX high. A rising ALIGNWD holds CDIVX for
           one more CLKI cycle (assumed behaviour).
IDDRX2F    D is sampled on both ECLK edges, and Q3 to Q0 change at the SCLK
           rising edge, Q0 being the earliest bit. ALIGNWD is not modeled and
           must be low.
ODDRX2F    D3 to D0 are taken at the SCLK rising edge and sent in the next
           SCLK period, D0 first.
CCU2C      Two carry halves, each with its LUT4 as the propagate term and
           the LUT's entries at C = D = 0 as the generate term. An
           injecting half ignores its carry in.
DELAYF     Zero-delay pass-through, or with ``HSI_DELAYF_STEP_PS``
           defined a transport delay of the tap count times that many ps,
           in which an edge keeps the delay it started with. The tap count
           is kept for testbenches. LOADN low loads DEL_VALUE, and each MOVE
           rising edge adds a tap (DIRECTION low) or removes one (high),
           between 0 and 127.
=========  ==================================================================

Without the define DELAYF adds no delay, so a wrong delay setting cannot
corrupt simulated data, and testbenches check the setting and the time at
which it changes instead. Only the delay sweep of section 12.10 defines it,
with a step of 25 ps.

14 Open Points
--------------

The following points are known and not yet resolved. Each states where the
design as built differs from this specification or from the requirements.

=====  ======================================================================
No.    Point
=====  ======================================================================
1      A segment open at a core reset by RESET_CMD[0] gets no closing
       trailer. After a loss of lock only the open segments are closed
       (section 9.1). A segment whose descriptor was pending loses its
       remaining packets and trailer, a data packet cut by the tx reset
       leaves a gap before the closing trailer, and the closing trailer
       carries no time stamp, line or sample count.
2      The registers that hold the word under check in the walks of the
       input FIFO, the output FIFO and the packet FIFO, and the port
       registers and the word held for a write-back of the predictor walk,
       are single copies. An upset of one of them while a write-back is
       pending can write a wrong word that decodes clean, which spoils the
       segment without a flag. While coded lines arrive at the highest rate
       the predictor walk relies on the idle cycles between lines (section
       3.4).
3      The head word flags of the input FIFO (fetching, fetched, repair
       pending, head valid) and its reset fault register, the valid and
       hold flags of the output FIFO's read pipeline and output stage, the
       oscillator-domain record of the open segments (section 9.1), and the
       receiver's input registers, gearbox and sensor-idle count are
       control state that is not triplicated. An upset in a receiver's
       gearbox or input register spoils the line it hits. An upset of an
       output stage valid flag adds or drops a word and shifts every later
       segment against its descriptor word count until a core reset, as an
       upset of an output FIFO pointer did before the pointers were
       triplicated.
4      After an rx reset the frame counter moves on to the next multiple
       of SEG_LINES, so frame and segment numbers never repeat, but the
       numbers of the lines lost in the reset are skipped and the trailer
       shows the reset only through cause 6 and the gap.
5      A damaged data packet of a segment whose descriptor is already
       pending marks that segment's trailer but sets no FAULT bit.
6      A double-bit error in the same word of all three band-table copies
       lies outside the single-upset model, because it takes four upsets
       in one word before the walk reaches it. It is neither reported nor
       repaired, and the lanes take the uncorrected limit into the header
       and the quantizer (runs/fault-injection.md, run
       host-table2-voted-flagged, which fails and is listed).
7      No image with the copy regions has been routed, so the copies of
       each group are not separated in a routed image. With the copies of
       the reduced image fixed in their regions (section 10.3) it places,
       with placer estimates of 35 to 40 MHz on core_clk, but neither
       router converges (runs/pnr-10-slabs.md). Its half-perimeter
       wirelength is about 70 % of the device's wires in each direction,
       0.41 million tiles of it in the vote nets between copies, because
       every copy reads the state of the other two. Without the regions neither placer
       legalises the image at 94 % of the logic cells. The last routed
       image, of commit de9d522 without regions, reached 71.98 MHz on
       core_clk against 75 MHz and 93.89 MHz on rx_sclk against 100 MHz
       (runs/pnr-07-room.md). Its failing core paths were the packetizer's
       pop of a lane's output word and its rx_sclk paths the end count of a
       receiver's delay sequence. The predictor alone meets 75 MHz out of
       context (runs/predictor-ooc.md). Every sign-off run places with the
       regions (section 11.6), so none can pass until such an image routes,
       and no routed delay of a crossing of the current RTL has been checked.
8      A double-bit error in an output FIFO word that leaves after its
       segment's descriptor is charged to the segment then open. The
       segment that owns the word leaves with a clean trailer, and a sound
       segment is truncated (runs/fault-injection.md, run
       lane-ram2-outfifo_tail).
9      A single-bit error that the input FIFO or accumulator walk corrects
       before the functional read is not counted in LANE_STATUS. The output
       FIFO walk counts its write-backs (section 3.4). The packet FIFO walk
       pulses the packetizer's ``ecc_corrected`` for each write-back, but
       that output drives no register, so no packet FIFO correction, by the
       tx side or by the walk, is counted anywhere.
10     The copies of every group vote and decide on their own. Each
       consumer vote of section 10.1 is a single point for its consumer. A
       wrong bit of the packetizer's pop or close vote for one cycle pops
       a word that no packet takes, keeps one that a packet took, or closes a segment with packets still to send, and
       shifts the lane's later segments against their descriptors, as an
       output FIFO pointer upset does (point 3). The close and lost-packet
       votes each reach all three controller copies of a lane, because
       the port carries one bit a lane. A wrong bit of the word or line
       vote changes at most a few words of one packet, and a word that
       was wrong when written into the packet FIFO is sent with a good
       CRC.
11     The packetizer synchronizes the other domain's reset once in every
       copy (section 8.2), but each domain reset leaves the supervisor
       from one release synchronizer (section 8.3). An upset of its last
       stage resets the whole domain, which the packetizer then handles
       as a reset of that domain (section 8.5).
12     The same bit of the band count upset in two lane controller copies
       lies outside the single-upset model. It can make the predictor read and write one neighbour-store address in
       one cycle. The predictor reports that collision on ``ecc_double``, so
       the lane truncates the segment with cause 2. The unit testbench case
       collide shows the flag in that segment and an exact next segment at
       the predictor, and no lane-level run covers it. The same upset with
       irregular issue gaps can also make a row-buffer or band-state read
       meet a write of the same word, which the hardware does not detect and
       on which the simulation stops. Its effect on the downlink was not
       examined.
13     The packet FIFO takes four DP16KD where section 1.5 plans two,
       because its walk reads and writes back through the core port, which
       makes it a true dual-port RAM of 18-bit words (section 3.4). Reading
       for the walk through the tx port and writing back through the core
       port, with a handshake across the clocks, would keep two.
14     The triplicated image fills the device. At 160 bands it
       synthesizes to 75,884 LUT equivalents and packs into 78,176 logic
       cells of the 83,640 of the LFE5U-85F (93.5 %, runs/lane-races.md),
       and at 176 bands into 78,520 (93.9 %), after 99,067 (118 %) before
       the copies shed the logic that does not depend on their vote. The
       copies and votes took 28,667 LUT equivalents in
       runs/synth-05-area.md, against 850 LUTs a lane that the estimate
       gives to the lane control, voters, ECC codecs and scrubber, and the
       placer has about 6 % of the logic cells to spare.
15     The record of the open segments at a loss of lock is one copy. It
       offers a closing descriptor only while the lane has given no word
       since the core reset, so an upset of its pending flag in normal
       operation is dropped (Design Review, section 6, finding L1). A
       closing trailer takes the active camera mode, which may be that of
       the next segment in the line in which the mode changes (finding
       L3, section 9.1).
16     Eight of 516 datapath flips in the lane fault bench spoil more than
       the segment they hit (runs/fault-injection.md, sections 10 to 12). A
       flip of a valid flag of the output FIFO's read pipeline or output
       stage (out_valid, ram_valid, raw_valid, spare_valid) or of the
       coder's word count puts the word stream out of step with the
       descriptors, so every later segment is misframed with no flag. A
       flip of the coder's close step or open flag, or of the predictor's
       last flag in context stage 20, stops or closes the coder in
       mid-segment, and the lane waits for the 65,535-cycle time-out before
       it resumes. A flip of the input FIFO's fetching or repair_pending
       flag can put a stale word into a line, and an extra truncated
       segment then follows the one hit (point 3). These registers are
       control state with a single copy.
=====  ======================================================================
