# Written by make base-sums-top TOP_BASE_DIR=FOLDER from the top of the release run of 1.3 (commit 9fe270c)
1b4932168a10ecbc2bb2f689e6813dab82521e61b73429d7a41794c67880a538  9_final.def
c4830486c3370f35e6bccd765288f9ebade56f5b1ec51408200dfc3e92bc2385  9_final.v
df96192a3ae502b1f68b6b917eafd58d595122a105dd171b6c33e69c98879fb5  9_final_SS.spef
df96192a3ae502b1f68b6b917eafd58d595122a105dd171b6c33e69c98879fb5  9_final_FF.spef
