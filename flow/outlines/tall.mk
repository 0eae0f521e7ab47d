# Tall outline: the portrait slot

OUTLINE_SUFFIX := _tall
BANK_SDC := constraints/gmvc_bank_tall.func.sdc
OUTLINE_CHECKS := slot-check
