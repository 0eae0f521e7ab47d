# Release 1.4's final layouts, rebuilt by make on a clean clone and written by
# make eco-base-sums (scripts/layout_sums.py, which zeroes the GDS dates before hashing)
cab94947ef3780306c1d25a2d687c97abb64840c504524d91fa53932429f00dd  build/gmvc_bank/6_final.def
d51211df89ad6d5af2673af2f81ded9f7316f369e6d2bef68f22951e303fecc2  build/gmvc_bank/6_final.gds
60cd41375564396a113a3b08e7250cae4db692e16a1f5b989755fb01755d181d  build/gmvc/6_final.def
6dc14e3999f3fbb55a80dc4f3e878ec14855c1fa263582c47693de0fd05c0fc4  build/gmvc/6_final.gds
