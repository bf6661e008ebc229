# places of the partitions in W's top, in um from its die origin
# the banks stand 43.2 um apart, a multiple of the 0.144 um grid of the M3 and M5 tracks and of
# the 5.4 um pitch of the supply straps, so every bank meets the top's tracks and straps alike;
# from 6.48 um the top's M5 straps fall on the bank's own, which its pins keep off
set row_bank_x 6.48
set row_bank_pitch 43.2
set row_repack_x 2.304

proc row_bank_x {bank} {
  global row_bank_x row_bank_pitch
  expr {$row_bank_x + $bank * $row_bank_pitch}
}
