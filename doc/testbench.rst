Tumen-BTP testbench
===================

The top-level testbench ``tumen_btp_tb`` drives ``tumen_btp`` at its ports only. It plays the four
SerDes lanes, the timing-recovery block on the east side and the MAC and the AHB master on the north
side, and it compares every correction and every report word with the case files of the reference
model in ``tests/cases/``. It was written from the Tumen-BTP specification and the Tumen-BTP
interface document, not from the RTL.

Stimulus
--------

The core clock comes from ``+period_ns`` (0.941176 ns by default) and hclk runs at 2.0 ns. Each
lane clock runs at 4.54545 ns with its own random phase and its own frequency offset of up to
200 ppm, capped so that no lane drifts by more than half a word over a run. Each lane starts its
stream 0 to 8 words late, chosen from ``+seed``, and raises ``lane_lock<k>`` 24 to 48 lane cycles
before its first column. A lane advances through ``lanes.hex`` on every clock once its stream has
started, whether or not it has lock, because a PHY that loses lock loses those words. After the
last line the lanes send noise samples, which never contain the marker byte.

The testbench drives every input and samples every output on falling edges, so that nothing
races the rising edges at which the block samples. Every reset starts at time zero from whatever
state the simulator gives, and lasts exactly its minimum length (16 core cycles, 4 hclk cycles,
4 lane cycles). Outputs are judged from the third core edge after ``core_rst_n`` rises, and
``ahb_hreadyout`` and ``ahb_hresp`` from the fifth hclk edge.

The case's mid-traffic writes (``writes.hex``) are made by their own process, each after every
lane has driven its line, and the expected register values follow them. In the ``strobes`` run a
third process runs core_clk at twice its period for 600 ns in the 320-column gap of the case,
after the earlier subfields have sent every output. The deskew then reads one column per 7.5 ns
while every lane sends a word per 4.5 ns, so all four buffers fill and drop words. A slower clock
or a stopped one is not used, because the buffers assert that the synchronized write pointer
moves by at most one Gray step per core cycle. Every other part of every run keeps core_clk at
``+period_ns``.

Strobes go out in file order. Each is sent in a random core cycle after every lane has driven
its ``send_line`` and before every lane has driven ``send_line`` + 8, and a strobe on the same
line as the one before goes in the very next cycle. The awv and start inputs carry random values
while ``tmg_sf_valid`` is low.

The MAC drives ``rpt_ready`` high in every cycle in the workload and saturate runs, and in random
bursts (70% high) elsewhere. In the back-pressure run it also holds ``rpt_ready`` low twice from
the moment the header of report n is offered until subfield n + 3 has written its first block,
which truncates report n and drops report n + 1.

Checks
------

=====================  =======================================================================
check                  rule
=====================  =======================================================================
corrections            each correction equals the next line of ``corr.hex``, bit for bit; an
                       extra one fails, a missing one fails at the end of the run; the
                       corrections of one subfield come on consecutive cycles
correction hold        ``tmg_corr_*`` keep their value while ``tmg_corr_valid`` is low
report words           each word taken equals the next word of ``report.hex``, ``rpt_last``
                       included
report handshake       an offered word is not withdrawn or changed until it is taken
truncation and drop    back-pressure run only: a truncated report is a prefix of the expected
                       one and a status word with bit 0 set and the count of words sent; a
                       dropped report is a whole report missing, found by its header
reset quiet            ``tmg_corr_valid`` and ``rpt_valid`` are low while the core reset acts
AHB                    ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every cycle
registers after reset  ID, reset values, STATUS 0 and counters 0; unmapped addresses read 0
                       and ignore writes; writes with ``ahb_hsize`` other than 2 and writes to
                       read-only registers are ignored; unused bits read 0 and CLEAR reads 0
configuration          every register written from ``config.hex`` reads back, and random reads
                       during traffic return the configuration, ID and, in steady traffic,
                       STATUS with the deskew aligned and all lanes ready
counters at the end    SUBFIELDS, STROBE_DROPS, REPORT_DROPS, REPORT_TRUNCS, ALIGN_LOSSES and
                       STATUS (0x3E, or 0x3FE after the overflow) against what the run has
                       made since the last core reset
mid-traffic writes     every write of ``writes.hex`` is made within 12 lines of its own line,
                       and all of them are made; the outputs must follow the model, which
                       applies each from the next subfield
lane overflow          ``strobes`` run only: 300 core cycles after the slow stretch STATUS
                       reads 0x3FE (aligned, every lane ready, every overflow flag set) and
                       ALIGN_LOSSES has grown by 1 to 20; the subfields after the stretch
                       must still match the model
=====================  =======================================================================

The expected counters come from the run itself. SUBFIELDS is the number of reports since the
last core reset and STROBE_DROPS the number of strobes marked dropped in that time, plus one
after a core reset (see below). REPORT_DROPS and REPORT_TRUNCS are the counts that the MAC saw.
ALIGN_LOSSES is one for each lock loss or lane reset. How many times the overflow ends alignment
depends on the lane phases, so the ``strobes`` run reads ALIGN_LOSSES after the stretch and counts
on from that value. On seeds 1 to 6 it is always one.

Runs
----

``tb/run_bench.sh`` builds the testbench once with Verilator and runs the twelve runs below, each
with its own seed. It prints one line per run with its time and figure, and ends with
"N passed, M failed". Every run ends with BENCH PASS or stops at its first BENCH FAIL, and a
watchdog stops a run that has not finished about 40 us after its last case line.

================  ===========  =================================================================
run               case         what it adds
================  ===========  =================================================================
``workload``      workload     back-to-back subfields over eight AWVs with repeats, MAC always
                               ready; prints ``FIGURE updates_per_subfield``, the subfields
                               with a report over the strobes sent that were not marked
                               dropped or aborted
``saturate``      saturate     lane clocks at exactly four core periods with different phases;
                               prints ``FIGURE samples_per_cycle``, 768 samples per subfield
                               over the cycles between the first corrections of the first and
                               last subfield of the longest back-to-back chain (1.98 to 2.02
                               required)
``skew``          workload     one lane 8 words late, one on time, lanes at +-200 ppm, random
                               back-pressure and AHB reads
``backpressure``  cir          CIR words in every report and two long stalls; at least one
                               truncated and one dropped report are required
``strobes``       strobes      late, colliding and pending-full strobes; core_clk at twice its
                               period for 600 ns in a long gap, so that every lane overflows
``lockloss``      realign      one lane, chosen by the seed, loses lock for 1 to 40 cycles
                               20 to 80 lines into the aborted subfield; realignment on the
                               marker that follows, 200 columns later
``lane_reset``    realign      as ``lockloss`` with a lane reset of minimum length on one lane
``core_reset``    reset        core reset of minimum length in the gap and during the aborted
                               subfield, see below
``ahb_reset``     reset        as ``core_reset``, and an AHB reset in mid-traffic with reads and
                               writes while it acts and in the three hclk cycles after it
``all_resets``    reset        core and AHB resets together at both reset points; at the end
                               every reset at once, then a marker and one subfield of the
                               testbench's own
``single_path``   single_path  derotation on; consecutive corrections of a track whose delay
                               stays within one tap keep their phase within 5 degrees, and at
                               least one crosses a tap; a path near full scale that takes the
                               phase CORDIC's x past 32767
``config``        config       non-default configuration with derotation off, then SIGNS, FOLD,
                               TRACK and CTRL written in mid-traffic, a CLEAR, and derotation
                               turned on
================  ===========  =================================================================

Before each core reset the testbench waits until every output of the earlier subfields has come
out and 150 ns more, so that the status snapshot is current. During the reset it writes a wrong
SIGNS value, reads SUBFIELDS (the last snapshot) and STATUS bit 0. In the first hclk cycle after
the reset it writes the right SIGNS value and reads it back in the second and fourth cycles. It
also sends strobes in the first three core cycles after the reset, with a start long past. The
first two are ignored and the third is taken and dropped, which STROBE_DROPS must show as one.

The final subfield of ``all_resets`` has no model result, so its outputs are checked for form:
one report with a first-update header, sequence 1, its AWV and start, path words whose valid
slots are new tracks, one correction per valid slot on consecutive cycles equal to the path
words, a status word with the right count, and counters of one subfield and nothing else.

Every checker was seen to fail once, on case files corrupted under ``build/tb/`` (one correction,
one report word, a strobe line that cannot be met, a phase step in the single-path case, a wrong
count in ``meta.hex``, a missing case) and on a scratch replay model of the block with injected
faults (a correction changed while idle, an extra and a missing correction, a withdrawn and a
changed report word, ``rpt_valid`` during reset, a truncated report with a wrong count, a
truncation and a drop that the counters did not show, ``ahb_hreadyout`` low, an unmapped address
that reads back, a narrow write that is taken, and a slow subfield rate).

Results
-------

The runs below are on the RTL of ``rtl/files.f`` with the macro models, built with Verilator
5.046. The whole set takes about 2 s on one core, build excluded. Every run also passes on seeds
1 to 6.

============  ======  ======  ========================================================
run           result  figure  note
============  ======  ======  ========================================================
workload      pass    1.0000
saturate      pass    2.0000
skew          pass
backpressure  pass
strobes       pass            one alignment loss after the overflow, realigned by line
                              1585 (next strobe on line 1656)
lockloss      pass
lane_reset    pass
core_reset    pass
ahb_reset     pass
all_resets    pass
single_path   pass
config        pass
============  ======  ======  ========================================================

The clocks and the first resets are started in an ``initial`` block of their own. With the
options of the signoff build, Verilator split the longer main sequence into C++ functions between
the declaration of a fork's join counter and its use, and the testbench did not compile.

Mutants
~~~~~~~

Five mutants of the signoff draw survived the earlier testbench. Each was applied by hand to a
scratch copy of the RTL and the twelve runs were made on seeds 1 to 6. Every seed fails in the run
below and in no other.

========================================  ===========  ===========================================
mutant                                    failing run  first failure (seed 1)
========================================  ===========  ===========================================
``combiner.sv`` 67: signs latched on      config       correction 5, the echo of AWV 36 at tap
every cycle except the start tag                       126: phase 0xb8bb where 0xb8ef is expected
``core_csr.sv`` 81: CLEAR toggle          config       correction 6, AWV 33 after the SIGNS write
compared as always different                           is a first update: delay 0x2b00, phase
                                                       0x89b9 where 0x2afe and 0x8bf7 are expected
``core_csr.sv`` 70: ``toggle_known_q``    config       correction 16, AWV 35 after the CLEAR keeps
stuck at 0 (CLEAR never acts)                          its history: delay 0x0c00 where 0x1400 is
                                                       expected
``sync_2ff.sv`` 13 in the overflow        strobes      STATUS after the overflow reads 0x3BE where
synchronizer, bit 0 stuck at 0                         0x3FE is expected
``cordic_phase.sv`` 68: bit 15 of         single_path  correction 18, the strong path of AWV 12:
``x + (y >>> step)`` stuck at 0 (step 9)               phase 0x1ee1 where 0x1eeb is expected
========================================  ===========  ===========================================

The combiner mutant shows only on the last taps of block 4. They leave the combiner a few cycles
after the next subfield has started, when the core already holds the next subfield's SIGNS. This
is why ``config`` has an echo at tap 126 and flips block 4 with each SIGNS write.

Readings
--------

Some points of the specification needed a reading for the testbench:

- While one lane waits for its marker, the other three keep running. Deskew rule 4 keeps their
  buffers below 16 words, so the marker's start words are not dropped. The ``lockloss`` run fails
  on a deskew without rule 4 (lanes overflow and the block never realigns).
- The sequence number counts the subfield of its own report, so the first report after a core
  reset carries 1, as the model reads it.
- A report that expires after all but its status word were offered may end with a status word
  marked truncated or not. The testbench accepts both and checks the counters against what it saw.
- A read of a register in the cycle after a write to it must return the new value, as in any
  AHB-Lite slave without wait states.
