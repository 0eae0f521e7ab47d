# Base outline: release 1.4's landscape die

OUTLINE_SUFFIX :=
BANK_SDC := constraints/gmvc_bank.func.sdc
OUTLINE_CHECKS := outline-check
MEASURE_OUTLINE_ARGS :=
