# Written by make base-sums-top TOP_BASE_DIR=FOLDER from the top of the release run of 1.4 (commit 0d03a14)
da159a776afcd41a0b7571c64d8703d071eda5bdfb2bf67e33962cbd4e9070c2  9_final.def
650ba38a69c5f9b3d1d627474dd3f951e87dd2f92643a202f8bda20fbca4538f  9_final.v
ff116a479f2f3ed0ee68c56bfd9f3a77bd6805ad9584fbf9f23b22751fb59ab0  9_final_SS.spef
ff116a479f2f3ed0ee68c56bfd9f3a77bd6805ad9584fbf9f23b22751fb59ab0  9_final_FF.spef
