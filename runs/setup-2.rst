.. ----------------------------------------------------------------------------
.. setup-2.rst    The setup endpoint that trial-33 missed, traced
.. ----------------------------------------------------------------------------

==============================
Run setup-2
==============================

Trial-33 (``runs/trial-33.rst``) missed setup in func at the slow corner on
one endpoint, ``u_storage.probe_last_symbol[9]``, by 0.0067 ns. This run
traces why three ECO rounds left it, and runs the last round again with the
change that the flow now carries. Scripts and excerpts are in
``runs/setup-2/``; every figure names the database it was read on.

1. What the rounds did
======================

The same path was the worst one on the extraction before round 2 (-0.073
ns) and before round 3 (-0.047 ns), with the same cells on it in both
(``reports/9_eco2/setup_before.rpt`` and ``reports/9_eco3/setup_before.rpt``
of trial-33). Round 2 repaired it to +0.189 ns with 3 cells sized up and 8
pin swaps, round 3 to +0.215 ns with 6 pin swaps and no other change, and
the extraction after round 3 read -0.0067 ns, as sign-off did.

A pin swap moves a net to other pins, and the timer then reads that net on
wire-load models (``EST-0027`` in each round's log), not on the
extraction that the round read in: six swaps read as +0.26 ns on the path,
and rerouted and extracted they gave +0.04 ns. Cloning and buffer removal
change a net's pins the same way; neither was used in trial-33's rounds.
A sized cell keeps its nets, whose extracted parasitics stay valid.

The path also carries seven ``sg13g2_buf_1`` in series (0.71 ns,
``rebuffer71052`` to ``rebuffer71059``), which the route stage's first
repair after global route inserted (26 buffers in all); the rounds keep
them, since they repair without buffering.

2. The last round, sizing only
==============================

``runs/setup-2/last_round.sh`` ran the ECO stage again on trial-33's
``9_eco2.odb`` with its round-2 extraction (``ECO_LAST=1``), with setup
repaired by sizing alone (``-skip_pin_swap -skip_gate_cloning
-skip_buffer_removal`` beside ``-skip_buffering``), then the extraction, and
``runs/setup-2/setup.tcl`` (output in ``setup_3x.txt``) read func setup at the slow corner on that
extraction. The stage, extraction and setup read ran as the script's three
commands from a shell session at commit 7f2946c with the change in
``flow/eco.tcl``; the script was written from them afterwards and was not
run in its committed form.

.. table:: Round 3 on trial-33's round-2 database (ns, func, slow corner)

   ==============================  ==============  ==============
   Figure                          Trial-33        Sizing only
   ==============================  ==============  ==============
   Extracted before the round      -0.047          -0.047
   Changes                         6 pin swaps     8 cells sized up
   Repaired (the round's figure)   +0.215          +0.108
   Own extraction after reroute    -0.0067         +0.103
   Changed cells, rerouted nets    7, n/r          15, 49
   Router markers                  0               0
   ==============================  ==============  ==============

The sizing-only round did not reach its 0.2 ns margin (``RSZ-0062``), but
its figure held within 0.005 ns once rerouted and extracted; the next
endpoints read +0.22 ns (``request_target[3]`` of lane feed 0). Hold on
this extraction, the ECO check and sign-off were not run on the database.

3. Outcome
==========

Every ECO round repairs setup by sizing alone (``flow/eco.tcl``, commit
0963165). The buffer chain of section 1 is left in the route stage: its
removal there runs ahead of global route only, for the reason given in
``flow/route.tcl``.
