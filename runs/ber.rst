..
   ==========================================================================
   ber.rst : error-rate run for the threshold and offset
   ==========================================================================

=======================
Error-Rate Run
=======================

1 Run
=====

The bit-exact model was run over random codewords sent as BPSK over AWGN,
with six iterations and early stop enabled, to choose THRESH and OFFSET.
The channel LLR is ``clip(round(scale * 2y / sigma^2))`` into -32 to 31,
and the decoder takes -32 as -31.
Every figure below comes from this one command, run from ``model/``::

   python3 ber.py --workers 4

It took 384 s with four worker processes.
The run has two stages.
The screen decodes the same 800 blocks at 4.5 dB Eb/N0 with all 64
settings of THRESH (0 to 15) and OFFSET (0 to 3), once for each of four LLR
scales, which is 204,800 decodes.
The curves then decode 16,000 blocks at each of ten Eb/N0 points with the
four best settings of the screen and the reset values of the specification
(THRESH 4, OFFSET 0), which is 800,000 decodes.
All settings of one stage see the same blocks and the same noise.

2 Screen
========

The scales were limited to those that keep the mean LLR at 4.5 dB within
the 6-bit range, so 3.0 is the largest.
The best setting of each scale is given in the table below, with frame
errors out of 800 blocks.

.. table:: Best setting of each LLR scale at 4.5 dB

   =====  ======  ======  ============  ==========
   Scale  THRESH  OFFSET  Frame errors  Bit errors
   =====  ======  ======  ============  ==========
   1.5    5       3       151           11,863
   2.0    6       3       149           9,868
   2.5    6       3       62            2,962
   3.0    7       3       33            1,515
   =====  ======  ======  ============  ==========

At scale 3.0 the frame errors depend on the setting as below (800 blocks,
THRESH 3 to 9, where every minimum lies).

.. table:: Frame errors at 4.5 dB, scale 3.0

   ======  ========  ========  ========  ========
   THRESH  OFFSET 0  OFFSET 1  OFFSET 2  OFFSET 3
   ======  ========  ========  ========  ========
   3       716       659       578       485
   4       644       527       378       236
   5       589       427       239       94
   6       590       394       175       48
   7       632       454       201       33
   8       704       579       338       97
   9       756       679       534       250
   ======  ========  ========  ========  ========

OFFSET 3 gives the fewest frame errors for every threshold at every scale,
except THRESH 3 at scale 1.5.
It is the largest value that the 2-bit field holds, so the best offset may
lie beyond the field's range.
Scale 3.0 was taken for the curves and for the test vectors.
At 5.5 dB it puts 32.0 % of the LLRs at +31 and 30.8 % at -32.

3 Curves
========

The frame error rate of the five settings is given below, from 16,000
blocks a point at scale 3.0.
No undetected error was seen, so every frame error was also flagged FAILED.

.. table:: Frame error rate, six iterations, early stop on

   =====  ===========  ===========  ===========  ===========  ===========
   Eb/N0  T 7, OFF 3   T 6, OFF 3   T 8, OFF 3   T 5, OFF 3   T 4, OFF 0
   =====  ===========  ===========  ===========  ===========  ===========
   4.00   7.29e-01     6.55e-01     8.86e-01     7.56e-01     9.96e-01
   4.25   2.99e-01     2.65e-01     5.03e-01     4.00e-01     9.63e-01
   4.50   5.32e-02     5.18e-02     1.18e-01     1.16e-01     8.12e-01
   4.75   2.63e-03     4.38e-03     8.94e-03     1.47e-02     4.87e-01
   5.00   6.25e-05     2.50e-04     2.50e-04     1.25e-03     1.85e-01
   5.25   0            0            0            6.25e-05     4.29e-02
   5.50   0            0            0            0            5.94e-03
   5.75   0            0            0            0            4.38e-04
   6.00   0            0            0            0            6.25e-05
   =====  ===========  ===========  ===========  ===========  ===========

The bit error rates follow the same order.
At 4.75 dB they are 3.78e-05 for THRESH 7 with OFFSET 3 and 3.22e-02 for
THRESH 4 with OFFSET 0.

4 Choice
========

The setting is chosen by the Eb/N0 at which the frame error rate falls to
1e-3, interpolated log-linearly between points, as given below.

.. table:: Eb/N0 for a frame error rate of 1e-3

   ======  ======  =======
   THRESH  OFFSET  Eb/N0
   ======  ======  =======
   7       3       4.81 dB
   6       3       4.88 dB
   8       3       4.90 dB
   5       3       5.02 dB
   4       0       5.67 dB
   ======  ======  =======

THRESH 7 with OFFSET 3 needs 0.86 dB less than the reset values of the
specification, and the run therefore proposes them as the reset values
(CTRL 0x00000371).
THRESH 6 is better at 4.5 dB and below, and within 0.07 dB at 1e-3, so the choice
between 6 and 7 rests on the last two points, with 42 against 70 and 1
against 4 frame errors.

5 Iterations
============

The workload vectors are drawn mainly at 5.5 dB.
The iterations behind the delivered word are given below for 16,000 blocks
at that level and at 5.0 dB.
ITER 5 never occurs, because the verdict of pass 6 sets nothing and a block
whose word first passes after five iterations is delivered after six.

.. table:: Blocks by ITER, 16,000 blocks a point

   ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
   Eb/N0   THRESH  OFFSET  ITER 0  ITER 1  ITER 2  ITER 3  ITER 4  ITER 6  Mean
   ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
   5.50    7       3       0       5,845   9,993   162     0       0       1.64
   5.50    4       0       0       3,659   10,188  1,783   231     139     1.95
   5.00    7       3       0       732     11,890  3,197   161     20      2.18
   5.00    4       0       0       314     5,251   4,894   1,813   3,728   3.44
   ======  ======  ======  ======  ======  ======  ======  ======  ======  =====

With THRESH 7 and OFFSET 3 no block at 5.5 dB needs more than three
iterations, and 99.0 % stop after one or two.

6 Not Run
=========

The following were not run or not checked:

* Scales above 3.0, thresholds or offsets outside their fields, and
  iteration counts other than six.
* Frame error rates below about 6e-5, which 16,000 blocks a point cannot
  resolve, and so any error floor.
* Channels other than BPSK over AWGN, and any quantizer but the one above.
* A comparison with the matrix that the standard publishes, which is not
  available (see the specification, section 11).
* The spread from other seeds.
  Every point uses one fixed set of seeds.
