# Tall outline: the portrait slot

OUTLINE_SUFFIX := _tall
BANK_SDC := constraints/gmvc_bank_tall.func.sdc
OUTLINE_CHECKS := slot-check
# The channels lie between the two copies of a row and the band between the rows. No SRAM stands
# beside a partition across the band.
MEASURE_OUTLINE_ARGS := --channel u_bank0:u_bank1 --channel u_bank2:u_bank3 --spine u_bank0:u_bank2 \
  --spine u_bank1:u_bank3 --setback none
