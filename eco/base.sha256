# Release 1.2's final layouts (tag v1.2), rebuilt by make on a clean clone and written by
# make eco-base-sums (scripts/layout_sums.py, which zeroes the GDS dates before hashing)
d88f9cf926de824c9e887c259db9be457cd22fac24ab7128c67ffbdb0b7f554c  build/gmvc_bank/6_final.def
89158693667813e328be2dea3232a56c764448874d388f760f18df9258368156  build/gmvc_bank/6_final.gds
b8e9665b400a22487b062578b9eff3f4e9d58fbf8cca7998477101946d4e56f0  build/gmvc/6_final.def
fb5b08f5c4f3464cf8654aad4cca54cb11618eb0a2c7f59e88148e62e4e14158  build/gmvc/6_final.gds
