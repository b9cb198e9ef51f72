==================================================
The bandwidth loop on low tones, and the new layout
==================================================

The fault
=========

With the error 12 E(k) - T - 4 E(0), one tone at 0.0828 or 0.0836 of the
sample rate, rows 4 3 4 6 5 4 2 3 or 4 4 2 4 6 4 6 3 from the start and the
start-up sequence, the estimates fell into a two-block cycle from block 8
(``8000 5C00 6400 9C00 8400 7C00 5400 7C00`` and
``8000 6000 6000 A000 8000 8000 5000 8000``): channel 3 sat in row 4 against
its row 6. A block-level model of the loop (Python, outside the project,
matching the RTL in every estimate of both cases) showed the error signs
alternating across the channels and flipping every block. E(k) takes in the
residual gain of channels k-1 and k+1 with the weight cos 2 pi f against 2
for the channel's own, so near 0.08 the alternating pattern of the channels
has almost four times the gain of the smooth pattern, and the one-row flips
of the first mask the other.

The rule
========

A quarter of the neighbours' energy added to each channel's energy in the low
band, and taken away in the high band, removes most of their share at either
edge; the band comes from the snapshot's T and C(0) (low when T < 8 C(0),
high when 256 C(0) + T < 0). The error is 16 F(k) - (F(0)+...+F(7)) - 8 F(0)
with F(j) = 4 E(j) + s (E(j-1) + E(j+1)). In the cycle model, with the row
patterns that lock the old rule and single tones (800 to 2,000 runs a range)
or sums of two or three tones (2,000 runs):

=============================  ================  ==================
input                          12 E(k) - T - 4   final rule
                               E(0)
=============================  ================  ==================
one tone, 0.08 to 0.10         7 of 600 late     0 of 800 late
one tone, 0.33 to 0.37         1 of 600 late     0 of 800 late
sums of tones, 0.08 to 0.37    not run           0 of 2,000 late
=============================  ================  ==================

Fixed neighbour weights traded one edge for the other (a quarter in every
band: 31 of 400 late at 0.33 to 0.37), and a sum of two blocks' energies
turned the cycle into one of four blocks at 0.36. The first form of the rule
(12 F(k) and the band from the previous block) grew the LMS unit from 43.5k
to 55.9k um2 at synthesis, since the errors took a second carry chain in
series inside one cycle; the update now reads the snapshot two cycles after
block end (a two-cycle constraint, asserted by the bench in every run), with
the 16/8 weights. Without the high band, changes of several channels at 0.36
settled 15 and 16 blocks after the change; with it, 8 and 7.

On the bench, ``test=workload`` then failed on every configuration: its tones
at 0.031 and 0.067 put it in the low band, and at the start-up step of a
quarter row the neighbours' share carried the skew loop's first transients
into the bandwidth errors (channel 4 fell to 0x4000 by block 13 and took
channel 5's skew estimate to row 10 against 12). The locks come with the
halved steps, so the bands apply only while ``MU_BW`` taken at block end is
below 0x800.

Before and after on the RTL (sign-off bench at 13.33 ns; the estimates were
the same at 10 ns):

============  =====  =======================================  =======================================
case          block  12 E(k) - T - 4 E(0) (commit 68b7ed6)    final rule
============  =====  =======================================  =======================================
low_tone_a    14     8000 5C00 6400 9C00 8400 7C00 5400 7C00  8000 5C00 7C00 BC00 9C00 7C00 3C00 6C00
low_tone_a    in     never (channel 3: row 4 against 6)       from block 7
low_tone_b    14     8000 9C00 5400 7C00 A400 5C00 A400 5C00  8000 9C00 3C00 7C00 BC00 7C00 BC00 5C00
low_tone_b    in     never (channel 5: row 2 against 4)       from block 7
============  =====  =======================================  =======================================

Changes of several channels at once (cycle model, steps of up to two rows in
blocks 2 to 25): of 3,000, the latest was in its band 10 blocks after the
block of the change; of 2,000 changes of one channel, 9. The two cases of
several channels, one tone at 0.3172 (channels 4, 3 and 1 in block 4) and one
at 0.3408 (all seven in block 22), were in their bands from block 7 and block
31. With the amplitude condition on the tones between 0.08 and 0.37 (at
least 800 LSB, all tones at most 1,600), 800 inputs with a fifth of the
second-difference energy in a tone outside the range settled by block 8.
