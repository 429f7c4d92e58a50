Back-end unit bench for revision 0x0E7A0101

Copies under build/eco1_unit/, each with rtl/, model/, tests/unit/ and tb/models/ from the checkout.
The back-end run script takes its root from its own location, so it runs from the copy's root.

  M=/work/main
  cd $M/build/eco1_unit
  for v in released patched; do
    mkdir -p $v/tb $v/tests
    cp -r $M/rtl $M/model $v/
    cp -r $M/tests/unit $v/tests/
    cp -r $M/tb/models $v/tb/
  done
  (cd patched && patch -p1 < $M/eco/eco1/rtl.patch && patch -p1 < $M/eco/eco1/unit.patch)
  (cd released && patch -p1 < $M/eco/eco1/unit.patch)
  (cd patched && sh tests/unit/backend/be_run.sh)
  (cd released && sh tests/unit/backend/be_run.sh)

Each run takes about seven minutes on one core.

Patched RTL with the patched bench (passes):

  FIGURE hold_longest request 0 wait 952 cycles
  FIGURE hold_case request 947 grant 948 dump read 949 dump word 0 e60003b3 (written value)
  FIGURE hold_case request 948 grant 948 dump read 949 dump word 0 e60003b4 (written value)
  FIGURE hold_case request 949 grant 950 dump read 949 dump word 0 00008702 (sum)
  FIGURE apb_wait_state4 362 cycles over 15 accesses
  FIGURE apb_wait_state5 6 cycles over 79 accesses
  FIGURE apb_wait_accumulator_hold 952 cycles over 15 accesses
  PASS be_tb_backend_budget 1397 of 1400 cycles
  PASS be_tb_backend

Released RTL with the patched bench (fails on the hold checks only):

  ERROR accumulator write to word 300 granted in data cycle 0, inside the hold, 6152000
  ERROR accumulator write requested in data cycle 0 waited 4 cycles, expected 952
  ERROR hold case 947: write to accumulator word 0 granted in data cycle 947, expected 948
  FIGURE hold_case request 947 grant 947 dump read 949 dump word 0 e60003b3 (written value)
  FAIL be_tb_backend failures 0 record 0 dump 0 memory 0 apb 0 collisions 0 idle reads 0 hold 83

Patched RTL with the released bench (fails, as expected):

  FIGURE apb_wait_state5 909 cycles over 132 accesses
  ERROR an APB memory access waited beyond its bound
