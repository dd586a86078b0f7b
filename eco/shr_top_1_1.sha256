# Written by make base-sums-top TOP_BASE_DIR=FOLDER from the top of the 1.1 release run
09870c71eff73e33728ff39d50c9bbbd2715a4e56e3f0df870f81063dc4b246b  9_final.def
10339061e8e41030e1cc94304d95036083fc1abaf9c55a1897de4186fb93041d  9_final.v
5460e9d240c508c3730d0cd6efa83efc05b4b1ddfdd06b62eb7b4a44eb004f71  9_final_SS.spef
5460e9d240c508c3730d0cd6efa83efc05b4b1ddfdd06b62eb7b4a44eb004f71  9_final_FF.spef
