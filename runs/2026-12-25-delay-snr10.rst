.. ===========================================================================
.. 2026-12-25-delay-snr10.rst : the measured delay at SNR 10 dB within 5 kHz
.. ===========================================================================

=================================
Delay at SNR 10 dB within 5 kHz
=================================

1. Cause
========

The accuracy table of the specification (section 5.7) had a delay row of
7 samples for offsets within 5 kHz that named no noise level. The sweeps
behind it (run record "Accuracy tail sweep") ran offsets beyond 2 kHz
without noise and at SNR 20 dB only. At lower SNR the model misses the
figure. These bursts, run here on the model of commit ``e01b983`` with the
model tests' setup (default configuration, one path), each keep the
pass-2 window inside the prefix and clip no sample:

=============================================================================  ===========
``BurstSpec(...)``                                                             Delay error
=============================================================================  ===========
``n_id=427, delay=-20, cfo_hz=-3170.0, snr_db=0.0, seed=8300017``              +8
``n_id=786, delay=15, cfo_hz=3760.8, snr_db=0.0, seed=9000184, rms=2500.0``    +9
``n_id=371, delay=14, cfo_hz=-5000.0, snr_db=0.0, seed=9000013, rms=2500.0``   +9
``n_id=406, delay=-18, cfo_hz=-5000.0, snr_db=0.0, seed=9000093, rms=2500.0``  +8
=============================================================================  ===========

The RTL computes the specified algorithm exactly, so the table changes
and the algorithm stays as it is. The 7-sample row now names the levels
that were swept, and a new row gives the figure at SNR 10 dB and more
from the sweep below.

2. Sweep
========

The model is that of commit ``e01b983``. Its model code is that of
commit ``68b1164``, which the "Accuracy tail sweep" ran; the commits
between change only the model tests' tolerances and documents. A seventh set of bursts, SNR 10 dB with offsets within 5 kHz,
was added to the four sweeps' scripts of that record by one line of their
``SETS`` table, and each sweep ran on it unchanged, in a scratch folder,
one process a slice, fourteen at a time:

.. code-block:: python

   "snr10_5k": (7, 10.0, 5000.0),

1. Random: 2,000 bursts, ``sweep.py snr10_5k FIRST 125``.
2. Ends: every cell identity at both ends of the range, 2,016 bursts,
   ``edge.py snr10_5k FIRST 144``.
3. Delays: the set's 32 worst cell identities of sweeps 1 and 2 at every
   delay from -20 to +20 and at both ends, 2,624 bursts,
   ``worst.py snr10_5k PART 14``.
4. Next: the identities that rank after those, 1,640 bursts,
   ``next.py snr10_5k PART 14``.

With noise, one burst gives a different delay on each noise draw, so a
fifth sweep ran the 24 bursts with the largest delay errors of sweeps 1
to 4, and the burst with the largest delay error of the earlier record
(``n_id=72, delay=20, cfo_hz=-5000.0``), each on 40 more noise draws
(1,000 bursts), ``draws.py PART 14``:

.. code-block:: python

   import glob, json, sys
   from model.test_model import occasion_for, measured_hz, channel_error_db, WINDOW_LEAD, window_in_prefix
   from model.burst import BurstSpec

   # The 24 bursts of the SNR 10 dB, 5 kHz set with the largest delay errors in the first four sweeps, and the
   # burst with the largest delay error of the earlier sweeps, each again with 40 noise draws of its own.
   number, snr, bound = 7, 10.0, 5000.0
   part, parts = int(sys.argv[1]), int(sys.argv[2])
   seen = [json.loads(l) for d in ("out", "edge", "worst", "next") for f in sorted(glob.glob(d + "/snr10_5k_*.jsonl"))
           for l in open(f)]
   seen = [b for b in seen if b["inside"]]
   chosen = []
   for b in sorted(seen, key=lambda b: (-abs(b["d"]), b["set"], b["index"])):
       if (b["n_id"], b["delay"], b["cfo"]) not in chosen:
           chosen.append((b["n_id"], b["delay"], b["cfo"]))
       if len(chosen) == 24:
           break
   if (72, 20, -5000.0) not in chosen:
       chosen.append((72, 20, -5000.0))
   points = [(n_id, delay, cfo, draw) for n_id, delay, cfo in chosen for draw in range(40)]
   for index, (n_id, delay, cfo, draw) in enumerate(points):
       if index % parts != part:
           continue
       spec = BurstSpec(n_id=n_id, delay=delay, cfo_hz=cfo, snr_db=snr, seed=100000 * number + 95000 + index)
       burst, config, occasion = occasion_for(spec)
       print(json.dumps(dict(set="draws-snr10_5k", index=index, n_id=n_id, delay=delay, cfo=cfo, snr=snr,
                             seed=spec.seed,
                             d=occasion.result["delay"] - WINDOW_LEAD - delay,
                             f=measured_hz(occasion) - cfo,
                             c=max(channel_error_db(burst, config, occasion)),
                             inside=window_in_prefix(burst, config, occasion))), flush=True)

The results were read by the earlier record's script over the output of
both records' sweeps (58,960 bursts), with its 5 kHz delay row replaced
by these two:

.. code-block:: python

   ("Measured delay", "d", "offset within 5 kHz, no noise or SNR 20 dB", lambda b: abs(b["cfo"]) <= 5000 and b["snr"] in (None, 20)),
   ("Measured delay", "d", "offset within 5 kHz, SNR 10 dB or more", lambda b: abs(b["cfo"]) <= 5000 and (b["snr"] is None or b["snr"] >= 10)),

3. Results
==========

No pass-2 window of the 9,280 new bursts fell outside the prefix. The
new set's largest delay error, in samples, sweep by sweep:

======  ======  ======  ======  =====
Random  Ends    Delays  Next    Draws
======  ======  ======  ======  =====
5       5       6       6       7
======  ======  ======  ======  =====

The 25 bursts of sweep 5 gave errors of 2 to 7 samples over their 40
draws. One draw of one burst reached 7; 78 draws reached 6. The burst of
the earlier record gave 4 to 6.

The delay rows over both records' sweeps, each cell the bursts inside
the row's condition and their largest error:

==================================  ==========  ==========  ==========  ==========  =========  ======  =========
Condition                           Random      Ends        Delays      Next        Draws      Bursts  Tolerance
==================================  ==========  ==========  ==========  ==========  =========  ======  =========
2 kHz, SNR 10 dB or more            9,724 / 1   6,048 / 1   7,872 / 2   4,920 / 1   0          28,564  3
5 kHz, no noise or SNR 20 dB        10,000 / 4  10,080 / 5  13,120 / 6  8,200 / 5   0          41,400  7
5 kHz, SNR 10 dB or more            14,000 / 5  14,112 / 5  18,368 / 6  11,480 / 6  1,000 / 7  58,960  8
==================================  ==========  ==========  ==========  ==========  =========  ======  =========

The 2 kHz row now also takes the 807 bursts of the new set's random sweep
within 2 kHz; its figure stands. The 7-sample row keeps its one sample
over the largest error of the levels that it names (6 samples,
``n_id=72, delay=20, cfo_hz=-5000.0, seed=380818``, without noise). The
worst burst of the new row, run again alone with the same result:

=================================================================  ===============================
``BurstSpec(...)``                                                 Errors
=================================================================  ===============================
``n_id=453, delay=16, cfo_hz=5000.0, snr_db=10.0, seed=795283``    delay +7, frequency -115.8 Hz
=================================================================  ===============================

The new row's tolerance, 8 samples, keeps one sample over it, as the
other delay rows do. Over the ends sweep of the new set, the delay comes
out late by 2.1 samples on average with a standard deviation of 1.0
sample, against +2.0 and 0.9 at SNR 20 dB in the earlier ends sweep.

The specification, section 5.7, and the model's README, section 5, take
the two rows, and the model tests' constant for the 7-sample row names
its noise levels. No test runs at SNR 10 dB beyond 2 kHz, so the 8-sample
row has no constant. ``make model-tests``: 20 passed.

4. Not done
===========

The sweep is a search and not a proof, as the earlier record says of its
own. Each burst of sweeps 1 to 4 had one noise draw, and only 25 bursts
had 40 more; a draw that gives 8 samples or more at SNR 10 dB is not
excluded. SNR levels between 10 and 20 dB and above 20 dB were not run:
the rows that say "or more" read them as lying between the levels run,
as the 2 kHz delay row does. Below SNR 10 dB no row is given; the bursts
of section 1 give 8 and 9 samples at SNR 0 dB. The frequency and channel
errors at SNR 10 dB beyond 2 kHz have no row: over the new set they
reached 240.2 Hz and -11.0 dB.
