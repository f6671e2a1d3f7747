.. ----------------------------------------------------------------------------
.. bench_2_2.rst : directed cases of release 2.2 on both RTLs
.. ----------------------------------------------------------------------------

Directed cases of release 2.2
=============================

1. Runs
-------

The directed cases of the verification plan, section 12, were run against
the RTL of commit 54c173f (release 2.1, before the repairs) and against the
repaired RTL. Each case must stop its run on commit 54c173f and pass after
the repairs. The stop length case was added later for a mutant survivor
(section 4), and was run against the repaired RTL and a mutant copy.

2. First errors on commit 54c173f
---------------------------------

The first error of each case on the RTL of commit 54c173f is given below.
Every time is the simulated time of its run at ``+period_ns=0.8``.

=========================== ============== ================================================ ==========================================
Case                        Run            Drives and checks                                First error on commit 54c173f
=========================== ============== ================================================ ==========================================
Epoch over ``credit_limit`` ``registers``  ``CTRL`` = 0x0000_0402, then 0x0000_0403. Eight  ``WINDOW_ERRORS after an epoch longer than
                                           epochs of one to four lines raise no window      credit_limit reads 1, expected 2`` at
                                           error. An epoch of eight lines then stalls after 21557.274 ns, and ``STATUS`` 0x0000_0001
                                           four. ``L`` stays four lines beyond the read
                                           sequence, nothing is written, ``WINDOW_ERRORS``
                                           counts exactly once (also 1.5 us later),
                                           ``STATUS`` shows ``window_error`` and
                                           ``link_up``, and the link stays up until
                                           ``link_enable`` 0
Early completion            ``hazard``     The block idle with no credit and a one-line     ``acknowledge 45 before line 45
                                           epoch read. One credit at a chosen edge, and a   completed`` at 11825.117 ns, then
                                           completion for the tag of the coming write       ``completion 1 cycles before its write:
                                           placed 8 down to 1 cycles before the cycle in    COMPLETION_ERRORS went from 8 to 8,
                                           which ``line_valid`` presents the write. It is   expected one more``
                                           ignored and counted once in
                                           ``COMPLETION_ERRORS``, and no acknowledge comes
                                           before the fabric completes the write. Placed in
                                           the cycle of ``line_valid`` it completes the
                                           write. Two probes first find the tag (0) and the
                                           launch (two edges after the edge that samples
                                           the credit)
One-line epochs             ``workload``   128 one-line epochs fill the window with         ``128 one-line epochs released together:
                                           ``apply_enable`` 0 and 200 credits held, then    issued in 131 fab_clk cycles, expected
                                           ``apply_enable`` 1, with every completion        128`` at 6512.726 ns, and
                                           sampled exactly ``OUTSTANDING`` edges after the  ``apply_lines_per_kcycle 977 below 1000``
                                           edge that samples its write. The 128 lines must
                                           issue in 128 cycles, and
                                           ``apply_lines_per_kcycle`` takes the slowest of
                                           these and the three backlogs
Ack after ``link_enable`` 0 ``registers``  Four rounds of acknowledged traffic, each        The acknowledge fields not 0 in cycle 1
                                           followed by ``CTRL`` = 0x0000_8002.              with link_up 0, at 17041.726 ns
                                           ``link_ack_seq`` and ``link_ack_epoch`` read 0
                                           in each of the first 40 cycles with ``link_up``
                                           0
Counters in reset           ``reset_fab``, 120 lines with damaged first copies, forged      ``fab_rst_n held 2 us: ECC_CORRECTED reads
                            ``reset_rx``   copies and single and double word errors, then   6 at 409 ns after the assertion, expected
                                           three stray data flits and three stray           0 (it read 6 before)`` at 28485.661 ns,
                                           completions. Each counter that this traffic      ``STATUS`` 0x0000_0002. For ``rx_rst_n``,
                                           reaches is above 0. The domain's reset is then   ``CRC_ERRORS`` reads 12 at 35894.596 ns,
                                           held 2 us, and its counters and ``STATUS`` are   ``STATUS`` 0x0000_0005
                                           read back to back from 0.4 us after the
                                           assertion and every 0.5 us after. Every counter
                                           of the domain reads 0, and ``STATUS`` shows the
                                           domain restarting with ``link_up`` 0
Barrier after held lines    ``order``      The block idle, the whole window granted, each   ``127-line epoch with lines 2 to 2 sent
                                           completion 4 cycles after its write. A 127-line  last and the barrier 0 ns after them:
                                           epoch sent one line a header flit with no idle   first write 50 fab_clk cycles after the
                                           cycle. Its second line follows lines 3 to 126,   barrier's last flit, above 22`` at
                                           and the barrier line follows it 0, 5, 10, 20 or  10070.823 ns. The others took 44, 38, 25,
                                           40 ns later. Then lines 2 to 41 are held back    15, 38 and 25 cycles
                                           the same way, with the barrier 0 or 10 ns later.
                                           Each epoch must enter the barrier figure and
                                           issue its first line at most 22 cycles after the
                                           barrier's last flit
``CTRL`` over a reset       ``reset_fab``, The link up and idle, a reset of 120 ns, and     ``CTRL 0x00008002 12.0 ns after the
                            ``reset_rx``   ``CTRL`` accepted at 36 times from 20 ns before  assertion of a 120 ns fab_rst_n: link_up
                                           the assertion to the release, 4 ns apart, each   rose after a write of link_enable 0
                                           with 0x0000_8002 and then with 0x0000_8001       accepted before the reset ended`` at
                                           (``fab_rst_n``) or 0x0000_1003 (``rx_rst_n``).   45284.661 ns. For ``rx_rst_n`` at 32 ns at
                                           The assertion lies at least 150 ps from every    58733.596 ns, and ``credit limit 18
                                           edge of the domain's clock. ``link_up`` must not exceeds 0 lines received plus credit_limit
                                           rise with ``link_enable`` 0, no line of the new  16`` at 66593.037 ns
                                           session may be written with ``apply_enable`` 0,
                                           and ``L`` must stay at or below 16
=========================== ============== ================================================ ==========================================

3. Results
----------

The bench was built with Verilator 5.046 as ``make bench-skid`` builds it, with
the skid select check bound in, once against the RTL of commit 54c173f and
once against the corrected RTL, in folders outside the repository. Each run
was made alone at ``+period_ns=0.8``. The table gives the simulated time of
the bench of commit 54c173f and of this bench on the corrected RTL, the
wall-clock time of this bench there, and the result of this bench on commit
54c173f.

================ ==================== ================ =========== ==================================
Run              Simulated, bench of  Simulated, this  Wall, this  This bench on commit 54c173f
                 54c173f              bench            bench
================ ==================== ================ =========== ==================================
``workload``     13 us                14 us            0.36 s      FAIL, 2 errors
``crc``          29 us                29 us            0.92 s      PASS
``ecc``          9 us                 9 us             0.37 s      PASS
``hazard``       15 us                27 us            0.99 s      FAIL, 6 errors
``order``        12 us                15 us            0.62 s      FAIL, 7 errors
``reset_fab``    27 us (FAIL)         108 us           2.52 s      FAIL, 35 errors
``reset_rx``     41 us                106 us           2.43 s      FAIL, 47 errors, stopped at 67 us
``sweep_config`` 177 us               177 us           3.98 s      PASS
``sweep_gray``   14 us                14 us            0.33 s      PASS
``reset_all``    8 us                 8 us             0.18 s      PASS
``registers``    120 us               128 us           4.31 s      FAIL, 16 errors
``occ``          2 us                 2 us             0.06 s      PASS
================ ==================== ================ =========== ==================================

On the corrected RTL all twelve runs end with ``BENCH PASS``, and each
compared the skid select copies. The bench of commit 54c173f fails
``reset_fab`` there with the first form of the ``config_pending`` case
(below). All
twelve runs of this bench also passed at the ``fab_clk`` period of 888.888 ps,
and ``workload``, ``hazard`` and ``registers`` passed with seeds 21, 33 and
47. The figures of both RTLs are listed below, each the worst over the twelve
runs.

============================ ================ ================ ============================================
Figure                       Corrected RTL    Commit 54c173f   Run that sets it
============================ ================ ================ ============================================
``ingress_lines_per_kcycle`` 400              400              ``workload``
``apply_lines_per_kcycle``   1000             977              ``workload``, the 128 one-line epochs on
                                                               commit 54c173f
``barrier_to_write_cycles``  16               50               16 in every run on the corrected RTL, 50 in
                                                               ``order`` on commit 54c173f
``completion_to_ack_cycles`` 7                7                7 in every run
============================ ================ ================ ============================================

The sign-off command, the mutant and coverage checks and the gate-level runs
were not part of these runs. ``release_2_2`` ran them later with this bench
(``runs/release_2_2.rst``).

The ``config_pending`` case of survivor 13 first required ``config_pending``
0 during one of six held ``fab_rst_n``. The repaired RTL takes the fab_clk
snapshot while the domain is in reset, and that snapshot shows the copy not
loaded, so a reload is pending through every held reset (design
specification, section 4.5). On the repaired RTL the first form stopped
``reset_fab`` with ``STATUS.config_pending reads 1 during each of six
fab_rst_n at successive phases, expected 0 in one`` at 17208.224 ns, and the
case was changed to require the reload pending in every held reset.

In the held-lines case the epochs of commit 54c173f took 50, 44, 38, 25 and
15 cycles for 0 to 40 ns with the second line held, and 38 and 25 with lines
2 to 41 held. The write sweep over a held reset raised ``link_up`` there at 4
of the 36 write times with ``fab_rst_n`` (12, 24, 28 and 88 ns after the
assertion) and at 32, 36, 44 and 48 ns with ``rx_rst_n``, and four lines were
written with ``apply_enable`` 0 at 64, 72, 76 and 80 ns. The bench prints its
first 40 errors only, and ``reset_rx`` stopped after 47, so the ``rx_rst_n``
counts are lower bounds.

4. Stop length
--------------

The sign-off draw of ``release_2_2`` on the repaired RTL left number 15
beside the apply skid survivor (number 4)::

    15,all,survived,,"rtl/mra_restart.sv:56: bit 4 of a constant inverted in
    'stop_count == STOP_BITS'(STOP_CYCLES)', in the logic of u_restart.stop_done"

The stop count then ends at 48 instead of 32. Every restart of the bench
waited longer than 48 cycles for something else: a reset or a
``link_enable`` restart for a configuration transfer, and a header error in
the ``ecc`` and ``registers`` traffic for the drain of writes outstanding.
The hub model's check that ``link_up`` stays 0 for at least 32 cycles does
not see a longer stop.

Design specification section 4.2 now states the length of a restart whose
other conditions are met first (``STOP_CYCLES`` + 1 = 33 cycles), and the
stop length case of ``reset_rx`` checks it after a header error on an idle
link. ``make bench-skid`` was run with ``SKID_DIR`` in a folder outside the
repository on the sources of commit 4a6daa7 and on a copy of them with the
mutant planted by ``sed``:

=============== ================================================================================
Sources         Result
=============== ================================================================================
Commit 4a6daa7  12 of 12 runs pass, ``STOP_LENGTH trace: link_up 0 for 33 rx_clk cycles``
Mutant copy     11 of 12 pass, ``reset_rx`` stops with ``BENCH ERROR at 27011.037 ns:
                STOP_LENGTH trace: link_up 0 for 49 rx_clk cycles after a header error on an
                idle link, expected 33``
=============== ================================================================================

The sign-off mutant check with this case is in the record of the run that
built commit 4a6daa7 (``runs/release_2_2.rst``).
