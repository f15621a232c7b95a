.. ===========================================================================
.. 2026-12-25-accuracy-tail.rst : the tail of the model's accuracy
.. ===========================================================================

====================
Accuracy tail sweep
====================

1. Cause
========

The accuracy table of the specification (section 5.7) had been set from
the largest errors of 750 random bursts. Bursts of the model's own
synthesizer inside the table's conditions missed three of its rows. Run
on the model of commit ``68b1164`` with the model tests' setup (default
configuration, one path, every pass-2 window inside the prefix):

==================================================================  ===========================================  ====================
``BurstSpec(...)``                                                  Result                                       Row missed
==================================================================  ===========================================  ====================
``n_id=921, delay=19, cfo_hz=-686.8, seed=5033``                    frequency +20.9 Hz                           10 Hz within 1 kHz
``n_id=95, delay=-19, cfo_hz=-916.6, seed=5057``                    frequency +19.3 Hz                           10 Hz within 1 kHz
``n_id=37, delay=7, cfo_hz=1797.7, seed=6090``                      channel -33.7 dB, frequency -45.0 Hz         -36 dB within 2 kHz
``n_id=815, delay=-16, cfo_hz=-2977.2, snr_db=20.0, seed=5125``     frequency +68.0 Hz, delay +1                 60 Hz within 3 kHz
==================================================================  ===========================================  ====================

The 750 bursts held only 58 within 1 kHz, too few to show a tail that
about one burst in twenty reaches. The RTL computes the specified
algorithm exactly, so the table was wrong, and the algorithm stays as it
is. The sweep below found that every row's tail reaches further, the
delay, 160 Hz and -25 dB rows included, once every cell identity is
tried at the end of its offset range.

2. Sweeps
=========

Four sweeps ran on the model of commit ``68b1164``, each over six sets of
bursts: no noise with offsets within 1, 2 and 5 kHz, SNR 10 dB within
2 kHz, and SNR 20 dB within 3 and 5 kHz. Each burst takes the default
configuration and one path, and each has its own noise seed. The scripts
ran in a scratch folder with the repository's top folder on the Python
path, one process a slice, fourteen at a time, each writing one line a
burst.

1. Random: 2,000 bursts a set, with the cell identity drawn from 0 to
   1,007, the delay from -20 to +20 samples and the offset uniformly
   within the set's bound (12,000 bursts, run as slices of 125).
2. Ends: every cell identity at both ends of the set's offset range, with
   a drawn delay (2,016 bursts a set, 12,096 in all).
3. Delays: the 32 cell identities of each set with the largest errors in
   the first two sweeps (12 by frequency, 12 by channel, 8 by delay),
   each at every delay from -20 to +20 and at both ends of the offset
   range (2,624 bursts a set, 15,744 in all).
4. Next: the cell identities that rank after those 32 (20 by frequency,
   20 by channel and 12 by delay, less those of sweep 3), again at every
   delay and both ends (1,640 bursts a set, 9,840 in all). It asks
   whether identities outside the first choice come near the worst.

Random sweep, ``sweep.py SET FIRST COUNT``:

.. code-block:: python

   import json, random, sys
   from model.test_model import occasion_for, measured_hz, channel_error_db, WINDOW_LEAD, window_in_prefix
   from model.burst import BurstSpec

   SETS = {  # name: (set number, SNR in dB or None, offset bound in Hz)
       "clean1k": (1, None, 1000.0), "clean2k": (2, None, 2000.0), "clean5k": (3, None, 5000.0),
       "snr10_2k": (4, 10.0, 2000.0), "snr20_3k": (5, 20.0, 3000.0), "snr20_5k": (6, 20.0, 5000.0),
   }
   name, first, count = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
   number, snr, bound = SETS[name]
   for index in range(first, first + count):
       rng = random.Random("%s-%d" % (name, index))
       n_id = rng.randrange(0, 1008)
       delay = rng.randint(-20, 20)
       cfo = round(rng.uniform(-bound, bound), 1)
       spec = BurstSpec(n_id=n_id, delay=delay, cfo_hz=cfo, snr_db=snr, seed=100000 * number + index)
       burst, config, occasion = occasion_for(spec)
       print(json.dumps(dict(set=name, index=index, n_id=n_id, delay=delay, cfo=cfo, snr=snr,
                             seed=spec.seed,
                             d=occasion.result["delay"] - WINDOW_LEAD - delay,
                             f=measured_hz(occasion) - cfo,
                             c=max(channel_error_db(burst, config, occasion)),
                             inside=window_in_prefix(burst, config, occasion))), flush=True)

Ends, ``edge.py SET FIRST COUNT`` (slices of 144):

.. code-block:: python

   import json, random, sys
   from model.test_model import occasion_for, measured_hz, channel_error_db, WINDOW_LEAD, window_in_prefix
   from model.burst import BurstSpec

   SETS = {  # name: (set number, SNR in dB or None, offset bound in Hz)
       "clean1k": (1, None, 1000.0), "clean2k": (2, None, 2000.0), "clean5k": (3, None, 5000.0),
       "snr10_2k": (4, 10.0, 2000.0), "snr20_3k": (5, 20.0, 3000.0), "snr20_5k": (6, 20.0, 5000.0),
   }
   # Every cell identity at both ends of the set's offset range, with a drawn delay.
   name, first, count = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
   number, snr, bound = SETS[name]
   for index in range(first, first + count):
       n_id, sign = index // 2, (1 if index % 2 else -1)
       rng = random.Random("edge-%s-%d" % (name, index))
       delay = rng.randint(-20, 20)
       cfo = sign * bound
       spec = BurstSpec(n_id=n_id, delay=delay, cfo_hz=cfo, snr_db=snr, seed=100000 * number + 50000 + index)
       burst, config, occasion = occasion_for(spec)
       print(json.dumps(dict(set="edge-" + name, index=index, n_id=n_id, delay=delay, cfo=cfo, snr=snr,
                             seed=spec.seed,
                             d=occasion.result["delay"] - WINDOW_LEAD - delay,
                             f=measured_hz(occasion) - cfo,
                             c=max(channel_error_db(burst, config, occasion)),
                             inside=window_in_prefix(burst, config, occasion))), flush=True)

Delays, ``worst.py SET PART PARTS`` (14 parts a set), run from the folder
that held the first two sweeps' output as ``out/`` and ``edge/``:

.. code-block:: python

   import glob, json, random, sys
   from model.test_model import occasion_for, measured_hz, channel_error_db, WINDOW_LEAD, window_in_prefix
   from model.burst import BurstSpec

   SETS = {  # name: (set number, SNR in dB or None, offset bound in Hz)
       "clean1k": (1, None, 1000.0), "clean2k": (2, None, 2000.0), "clean5k": (3, None, 5000.0),
       "snr10_2k": (4, 10.0, 2000.0), "snr20_3k": (5, 20.0, 3000.0), "snr20_5k": (6, 20.0, 5000.0),
   }
   # The cell identities with the largest errors of the set in the first two sweeps, at every delay from -20 to
   # +20 and at both ends of the offset range.
   name, part, parts = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
   number, snr, bound = SETS[name]
   seen = [json.loads(l) for f in sorted(glob.glob("out/%s_*.jsonl" % name) + glob.glob("edge/%s_*.jsonl" % name))
           for l in open(f)]
   ids = []
   for key, count in (("f", 12), ("c", 12), ("d", 8)):
       for b in sorted(seen, key=lambda b: -(b[key] if key == "c" else abs(b[key]))):
           if b["n_id"] not in ids:
               ids.append(b["n_id"])
               count -= 1
           if count == 0:
               break
   points = [(n_id, delay, sign) for n_id in ids for delay in range(-20, 21) for sign in (-1, 1)]
   for index, (n_id, delay, sign) in enumerate(points):
       if index % parts != part:
           continue
       spec = BurstSpec(n_id=n_id, delay=delay, cfo_hz=sign * bound, snr_db=snr, seed=100000 * number + 80000 + index)
       burst, config, occasion = occasion_for(spec)
       print(json.dumps(dict(set="worst-" + name, index=index, n_id=n_id, delay=delay, cfo=sign * bound, snr=snr,
                             seed=spec.seed,
                             d=occasion.result["delay"] - WINDOW_LEAD - delay,
                             f=measured_hz(occasion) - sign * bound,
                             c=max(channel_error_db(burst, config, occasion)),
                             inside=window_in_prefix(burst, config, occasion))), flush=True)

Next, ``next.py SET PART PARTS``: ``worst.py`` with the cell identities
chosen as below, the set named ``next-`` and noise seeds from
``100000 * number + 90000``:

.. code-block:: python

   first_ids = []
   for key, count in (("f", 12), ("c", 12), ("d", 8)):
       for b in sorted(seen, key=lambda b: -(b[key] if key == "c" else abs(b[key]))):
           if b["n_id"] not in first_ids:
               first_ids.append(b["n_id"])
               count -= 1
           if count == 0:
               break
   ids = []
   for key, count in (("f", 20), ("c", 20), ("d", 12)):
       for b in sorted(seen, key=lambda b: -(b[key] if key == "c" else abs(b[key]))):
           if b["n_id"] not in ids:
               ids.append(b["n_id"])
               count -= 1
           if count == 0:
               break
   points = [(n_id, delay, sign) for n_id in ids if n_id not in first_ids
             for delay in range(-20, 21) for sign in (-1, 1)]

Each row of the table takes every burst of the four sweeps inside its
condition, whatever its set: the 2 kHz rows without noise, for example,
also take the bursts of the 1 and 5 kHz sets within 2 kHz. The results
were read by this script over the four sweeps' output:

.. code-block:: python

   import glob, json, sys
   rows = [
       ("Measured delay", "d", "offset within 2 kHz, SNR 10 dB or more", lambda b: abs(b["cfo"]) <= 2000 and (b["snr"] is None or b["snr"] >= 10)),
       ("Measured delay", "d", "offset within 5 kHz", lambda b: abs(b["cfo"]) <= 5000),
       ("Frequency correction", "f", "offset within 1 kHz, no noise", lambda b: abs(b["cfo"]) <= 1000 and b["snr"] is None),
       ("Frequency correction", "f", "offset within 2 kHz, no noise", lambda b: abs(b["cfo"]) <= 2000 and b["snr"] is None),
       ("Frequency correction", "f", "offset within 3 kHz, SNR 20 dB", lambda b: abs(b["cfo"]) <= 3000 and b["snr"] == 20),
       ("Frequency correction", "f", "offset within 5 kHz, SNR 20 dB", lambda b: abs(b["cfo"]) <= 5000 and b["snr"] == 20),
       ("Channel estimate error", "c", "offset within 2 kHz, no noise", lambda b: abs(b["cfo"]) <= 2000 and b["snr"] is None),
       ("Channel estimate error", "c", "offset within 5 kHz, no noise", lambda b: abs(b["cfo"]) <= 5000 and b["snr"] is None),
       ("Channel estimate error", "c", "offset within 5 kHz, SNR 20 dB", lambda b: abs(b["cfo"]) <= 5000 and b["snr"] == 20),
   ]
   bursts = [json.loads(l) for f in sorted(glob.glob(sys.argv[1] + "/*.jsonl")) for l in open(f)]
   outside = [b for b in bursts if not b["inside"]]
   print("bursts", len(bursts), "outside the prefix", len(outside))
   bursts = [b for b in bursts if b["inside"]]
   for name, key, cond, pick in rows:
       sel = [b for b in bursts if pick(b)]
       vals = sorted((b[key] if key == "c" else abs(b[key])) for b in sel)
       n = len(vals)
       worst = max(sel, key=lambda b: b[key] if key == "c" else abs(b[key]))
       p = lambda q: vals[min(n - 1, int(q * n))]
       print("%-24s %-40s %5d worst %7.1f p99 %7.1f p95 %7.1f  next %7.1f  %s n_id=%d delay=%d cfo=%.1f snr=%s seed=%d" % (
           name, cond, n, vals[-1], p(0.99), p(0.95), vals[-2], worst["set"], worst["n_id"], worst["delay"], worst["cfo"], worst["snr"], worst["seed"]))

3. Results
==========

Each cell gives the bursts inside the row's condition and their largest
error, for the four sweeps in turn. No pass-2 window of the 49,680 bursts
fell outside the prefix.

=================  ==========================  ==============  ==============  ==============  ==============  ======  ==========
Quantity           Condition                   Random          Ends            Delays          Next            Bursts  Tolerance
=================  ==========================  ==============  ==============  ==============  ==============  ======  ==========
Delay (samples)    2 kHz, SNR 10 dB or more    8,917 / 1       6,048 / 1       7,872 / 2       4,920 / 1       27,757  3
Delay (samples)    5 kHz                       12,000 / 4      12,096 / 5      15,744 / 6      9,840 / 5       49,680  7
Frequency (Hz)     1 kHz, no noise             3,391 / 30.0    2,016 / 29.6    2,624 / 36.0    1,640 / 27.9    9,671   50
Frequency (Hz)     2 kHz, no noise             4,781 / 63.9    4,032 / 57.9    5,248 / 76.7    3,280 / 61.7    17,341  100
Frequency (Hz)     3 kHz, SNR 20 dB            3,214 / 82.5    2,016 / 99.8    2,624 / 117.4   1,640 / 105.4   9,494   160
Frequency (Hz)     5 kHz, SNR 20 dB            4,000 / 129.8   4,032 / 173.1   5,248 / 194.5   3,280 / 157.7   16,560  260
Channel (dB)       2 kHz, no noise             4,781 / -32.7   4,032 / -31.8   5,248 / -29.6   3,280 / -31.3   17,341  -26
Channel (dB)       5 kHz, no noise             6,000 / -25.7   6,048 / -24.4   7,872 / -22.8   4,920 / -24.7   24,840  -19
Channel (dB)       5 kHz, SNR 20 dB            4,000 / -21.0   4,032 / -20.1   5,248 / -19.4   3,280 / -20.2   16,560  -16
=================  ==========================  ==============  ==============  ==============  ==============  ======  ==========

The worst bursts, each run again alone with the same result:

======================================================================  ==================================================
``BurstSpec(...)``                                                      Errors
======================================================================  ==================================================
``n_id=485, delay=10, cfo_hz=-2000.0, snr_db=10.0, seed=480388``        delay +2, frequency +20.2 Hz, channel -12.3 dB
``n_id=72, delay=20, cfo_hz=-5000.0, seed=380818``                      delay +6, frequency +120.0 Hz, channel -27.1 dB
``n_id=482, delay=-5, cfo_hz=1000.0, seed=181015``                      delay 0, frequency -36.0 Hz, channel -35.3 dB
``n_id=88, delay=2, cfo_hz=2000.0, seed=280127``                        delay +1, frequency -76.7 Hz, channel -29.6 dB
``n_id=159, delay=20, cfo_hz=-5000.0, snr_db=20.0, seed=681228``        delay +3, frequency +194.5 Hz, channel -19.4 dB
======================================================================  ==================================================

Three cell identities give seven of the nine rows' worst bursts: 88
(the 2 kHz rows, the 3 kHz row at ``delay=-2`` and the 5 kHz channel row
without noise at ``delay=-3``), 159 and 482. Sweep 3 raised each row's
largest error over sweep 2 by 12 to 33% (frequency), 0.7 to 2.2 dB
(channel) or one sample (delay); sweep 4, on the identities that ranked
next, stayed below sweep 3 in every row.

The tolerances keep at least 30% over the largest frequency error,
rounded up to 10 Hz, at least 3 dB over the largest channel error,
rounded up to a whole dB, and one sample over the largest delay error,
since the measured delay comes in whole samples. No burst of the four
sweeps misses them, and the four bursts of section 1 meet them. Over
sweep 2 at SNR 20 dB, the mean delay error is +0.7 samples at 3 kHz and
+2.0 at 5 kHz, and the frequency error's standard deviation is 25 and
41 Hz; the mean frequency error stays within 5 Hz of zero at every bound.

The 5 kHz delay row named no noise level. It was later split into a row
of 7 samples without noise or at SNR 20 dB, the levels swept here, and a
row of 8 samples at SNR 10 dB or more, from a further sweep (run record
"Delay at SNR 10 dB within 5 kHz").

The specification, section 5.7, the model's README, section 5, and the
model tests' tolerances take these figures (``make model-tests``: 20
passed). The test of the guard now asks that the estimate without the
guard miss the channel tolerance of -26 dB, the same level that it was
asked to exceed before (-36 dB plus 10); it reads -21.5 dB.

4. Not done
===========

The sweeps are a search and not a proof. Every cell identity was tried
at both ends of each offset range, but at one drawn delay there; only 52
identities a set were tried at every delay, and only at the ends of the
range. Offsets between the ends were drawn at random, one noise draw a
burst. Two paths, other configurations and windows outside the prefix
were not swept. The margins rest on the growth seen from sweep 2 to
sweep 3, not on a bound, so a larger error at an untried cell identity,
delay, offset or noise draw is not excluded. The statement that a
floating-point DFT shows the same bias was not checked again and is no
longer made.
