Response fields after every command
===================================

The *FDB interface* (Commands) gives found, full and RESULT 0 after SETTINGS_WRITE, SETTINGS_READ, COUNTERS and
the unused codes 0 and 10 to 15, and DATA 0 after SETTINGS_WRITE and the unused codes. Until commit 3084a97 the
bench compared found and full only where its reference model gave an expectation, and read RESULT only after READ,
LOOKUP, INSERT and DELETE. SETTINGS_WRITE took no expectation from the model, and SETTINGS_READ, COUNTERS and codes 0
and 12 ran without the model, so nothing was compared after them but the words of SETTINGS_READ and COUNTERS.

Three one-line faults in the branch of ``rtl/fdb_host_cdc.sv`` that loads the response of a command with no host
operation passed every bench run:

===========  ==========================================  ==================================================
Fault        Line 340, 341 or 343 becomes                Seen at the ports
===========  ==========================================  ==================================================
found        ``resp_found  <= hdone_found;``             found 1 after a LOOKUP that found its key
full         ``resp_full   <= hdone_full;``              full 1 after an INSERT that reported full
bucket       ``resp_bucket <= hdone_bucket;``            RESULT[8:0] of the last READ, LOOKUP, INSERT or
                                                         DELETE
===========  ==========================================  ==================================================

Test
----

Commit 3084a97 changes the bench only.

- ``host_command`` (``tb/fdb_tb_drive.svh``) reads DATA after every command but WRITE, INSERT, DELETE and FLUSH,
  and RESULT after every command but WRITE and FLUSH, which are the commands whose fields the interface defines.
- ``check_fixed_response`` compares, after every completed command and whether or not the model runs with it, the
  fields that the interface fixes whatever the table holds: found 0 from every command but INSERT, DELETE and
  LOOKUP; full 0 from every command but INSERT; RESULT 0 after SETTINGS_WRITE, SETTINGS_READ, COUNTERS and the
  unused codes; DATA 0 after SETTINGS_WRITE, the unused codes and a LOOKUP that did not find its key; DATA[15:10]
  and DATA[31:17] of SETTINGS_READ 0; and RESULT of a READ of ways 0 to 5 the place read.
- The same check follows the commands that the reset cases write without ``host_command`` and that complete: the
  FLUSH with a locked write (run ``smoke``), the FLUSHes repeated after a core reset (runs ``hazards`` and
  ``handshake``), the LOOKUP repeated after a core reset (DATA read for it) and the SETTINGS_READ cut by a core
  reset (RESULT read for it, run ``handshake``).
- Case answer-zero, at the end of run ``host``, inserts 12 keys into an empty bucket pair (neither bucket 0) and
  issues SETTINGS_WRITE (of the settings in force), SETTINGS_READ, COUNTERS and codes 0 and 10 to 15, each right
  after a LOOKUP that reports found, an INSERT of a 13th key that reports full, and a READ of way 5 of the table B
  bucket, whose RESULT names table 1, way 5 and that bucket. SETTINGS_READ and COUNTERS words are compared with the
  model's settings and counts there too. The case takes about 9,600 cycles (cycle 363,645 to the end of the run at
  373,265 with seed 1).

Runs
----

All runs used ``scripts/regress.py``, a Verilator build as ``make regress`` builds it. The faults were applied by
hand to copies of ``rtl/`` in the build folder, and the RTL itself is unchanged.

==========  ===================  =============  ==========  ===================  ==================================
Run         Bench                RTL            Seeds       Passing              Failing runs
==========  ===================  =============  ==========  ===================  ==================================
fault-e0    commit 400623a       each fault     1 to 3      33 of 33 each        none, so each fault survives
regress-e1  commit 3084a97       unchanged      1 to 20     220 of 220           none
regress-e2  commit 3084a97       unchanged      21 to 200   1,978 of 1,980       hazards on seeds 28 and 186 (below)
fault-e1    commit 3084a97       found          1 to 20     121 of 220           smoke, host, resets, handshake 20;
                                                                                 queue 19
fault-e1    commit 3084a97       full           1 to 20     200 of 220           host 20
fault-e1    commit 3084a97       bucket         1 to 20     60 of 220            smoke, hazards, host, aging,
                                                                                 queue, parity, resets,
                                                                                 handshake 20
==========  ===================  =============  ==========  ===================  ==================================

The first error with seed 1 of some failing runs::

    found:  ERROR [core cycle 3400] smoke: command 0: found 1, expected 0
    found:  ERROR [core cycle 9385] resets: command 8: found 1, expected 0
    full:   ERROR [core cycle 365640] host: command 7: full 1, expected 0
    bucket: ERROR [core cycle 3400] smoke: command 0: RESULT 0122, expected 0000
    bucket: ERROR [core cycle 1080] aging: command 7: RESULT 007d, expected 0000

Case answer-zero reports all ten of its checks after a found LOOKUP in every host seed of the found fault, and all
ten after a full INSERT in every host seed of the full fault, for example::

    ERROR [core cycle 365400] host: answer zero: SETTINGS_WRITE after a LOOKUP that reported found: found 1 full 0 RESULT 0000, expected 0, 0 and 0000
    ERROR [core cycle 365640] host: answer zero: SETTINGS_WRITE after an INSERT that reported full: found 0 full 1 RESULT 0000, expected 0, 0 and 0000

With the bucket fault the host runs stop at the bench's 25th error before the case. The bench of fault-e1 run
again on host seed 1 with ``+max_errors=100000`` gave 131 errors, among them all 30 checks of the case, for
example::

    ERROR [core cycle 365910] host: answer zero: SETTINGS_WRITE after a READ whose RESULT is not 0: found 0 full 0 RESULT 00fa, expected 0, 0 and 0000

Each kind of comparison that ``check_fixed_response`` adds was seen to fail once on a copy of the RTL with a
one-line fault, seeds 1 to 3 of every run on the benches of commits 400623a and 3084a97 (run faults-e2):

=================================================  ================================  ===========  ===========
Fault                                              Comparison that fails             400623a      3084a97
=================================================  ================================  ===========  ===========
``rtl/fdb_select.sv`` line 734, a LOOKUP's DATA    DATA 0 after a LOOKUP that did    33 of 33     12 of 33
made from its key when not found                   not find its key
``rtl/fdb_select.sv`` line 661, ``result_way``     RESULT of a READ                  15 of 33     12 of 33
3'd0 by default
``rtl/fdb_host_cdc.sv`` line 315, ``15'h1`` in     DATA[31:17] of SETTINGS_READ      33 of 33     15 of 33
place of ``15'h0``
``rtl/fdb_host_cdc.sv`` line 317, the counters     DATA 0 after SETTINGS_WRITE and   33 of 33     12 of 33
as the default word                                the unused codes
=================================================  ================================  ===========  ===========

The READ fault already failed on the old bench, through the model's RESULT check, in every run but aging, credits,
resets, handshake and vectors. On the new bench run ``aging`` fails too, through the READs that it issues without
the model.

Seeds 28 and 186 of run hazards
-------------------------------

Both fail in case deep-queue-reset, which runs a FLUSH of port 4 for 600 to 802 cycles under moving frames and then
resets the core. The model leaves out the effect of that FLUSH before the reset. With seed 28 a station of bucket 39
of table A moved to port 4 in cycle 95,312, as the FLUSH's bucket index stood at 39, and the FLUSH cleared it, which
the interface allows (Where requests meet, Frame and command). The frame of cycle 95,324 then missed where the model expected a
hit on port 4::

    ERROR [core cycle 95331] hazards: tag 18e (accepted cycle 95324, destination 0a7a6e9588bd76): miss, expected hit 4
    ERROR [core cycle 86077] hazards: tag a1e (accepted cycle 86070, destination 0aae9268cf88af): miss, expected hit 4

Seed 186 is the same at bucket 4 of table A. The bucket index and the stations' buckets were read by a copy of the
bench with added displays. The same seeds passed on the bench of commit aa32e76 (run regress-d2). The register reads
that commit 3084a97 adds move every later frame of the run, and so the point where the stations meet the FLUSH. The
fault is in the bench's model, not in the RTL, and it is not mended by commit 3084a97.

Not compared
------------

- The interface leaves DATA of WRITE, INSERT, DELETE and FLUSH, and RESULT of WRITE and FLUSH, undefined. RESULT
  of an INSERT that reports full and of a DELETE or LOOKUP that does not find its key is not defined either.
- Where the model cannot know the outcome, found of INSERT, DELETE and LOOKUP, and the DATA and RESULT that follow
  from it, are not compared: frames racing the command, keys that a raw write may have placed, and the commands
  that the reset cases write directly with the model off.
- COUNTERS words are compared with the model's counts by ``h_counters_check`` and case answer-zero, and as
  differences from a base word in the cases that count learns and moves around a raw write or a delete (run
  ``host``), in cases rotation-write and expiry-write, and in case counters-whole-frame. The COUNTERS of run queue's
  command mix under frame traffic, and the base words themselves, are compared with nothing.
- The new bench has not run in a full sign-off. The sign-off runs of release 1.2 used the bench of commit adc4420.
