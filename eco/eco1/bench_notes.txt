ECO 1 bench: accumulator writes that meet a data pass

The patch adds one run, +test=acc_wait +case=workload, and sets ID_VALUE to
0x0E7A0101, which the apb and resets runs check. An accumulator write may now
wait out a data pass, so check_wait allows such a write 949 core cycles
instead of 450, with the same 12 pclk cycles for the crossing. That is the
specified 631 pclk cycles from the setup phase. The apb run's traffic reaches
610.

The run plays the workload case (one measurement of 14 symbols with its dump)
and uses only the ports. The first data record gives the latency from a data
symbol's last sample to its header (4,872 cycles). A data pass ends 6 cycles
before the header and starts 948 cycles earlier. For every later measured data
symbol the bench writes one accumulator word:

* In the pass (symbols 2, 8 and 13), about 570 cycles before its end: a read of
  a word outside the subcarriers right before the write (it must not wait),
  the write (it must complete only after the pass), a read right after and
  another after the record (both must return the written value).
* At the pass end (symbols 3, 5, 6, 9, 10, 12), word 299: the requests reach the
  core in data cycles 943, 945, 946, 947, 948 (the first cycle after the pass)
  and 949. The value must read back exactly.

Words in earlier passes are then filled with 0xFFFFFFFF, which later passes
leave saturated. The dump must carry 0xFFFFFFFF for them and the written value
for word 299 of the last symbol, and they are read back after the dump. After
the case, samples go on unjudged and the bench writes one word until a write
waits 40 pclk cycles. presetn then falls under it, and the word must read the
new value afterwards. For a second held write rst_n falls, the write must
complete with pslverr, and the word must keep its old value. A write after the
core reset must not wait, and ID must read 0x0E7A0101.

Commands (from a copy of design.json, rtl, tb, tests/cases and model with the
patches applied; the clock gate cell stood in as a behavioural latch model):

  patch -p1 < eco/eco1/rtl.patch
  patch -p1 < eco/eco1/bench.patch
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module ogallala_evm_tb tb/ogallala_evm_tb.sv tb/models/*.v RTL_FILES -o sim
  sim +test=acc_wait +case=workload +period_ns=13.02
  signoff run signoff/ogallala_evm.toml --only design,bench

Results on the patched RTL: all 12 runs pass (Verilator, and the sign-off
command's bench check, 16 of 16 items, 24 s of simulation).

On the released RTL with the same bench, acc_wait fails. Its first line is:

  MISS at 328135000 ns: accumulator word after the record of its write's pass: 0x24ac reads 0x5a03676d, expected 0x5a02012b

The write was added to by the pass. Writes at the pass end are lost (word 299
reads 0xFFFFFFFF), dump word 299 is 0x3000012b5a0d1599 instead of
0x3000012b5a0d012b, and no write ever waits. The apb and resets runs fail on
ID alone.

With the hold applied to reads as well, acc_wait fails on the read beside the
write (395 pclk cycles). With the hold applied only to words 0 to 299, it fails
because no write to word 450 or 451 ever waits.

Not covered: reference symbols' data passes (their start depends on the pilot
and estimate passes), an exact sum on top of a written word (words are filled
to saturate), and a same-word read in the pass (its order is free). The
end-of-pass issue times are set for the clock phases of this case. The bench
checks that each record leaves when predicted, but not in which core cycle a
request arrives. Gate-level runs were not made here.
