# Written by make base-sums-top TOP_BASE_DIR=FOLDER from the top of the release run of 1.6 (commit 43a8f2d)
e87c7958c6466f63d3a4d8df8e62874e20b390086127760d42fbab4393d3301c  9_final.def
cb2912322034505ce253de64ca917fa694f1dc16a78b6fd091db126192c1f6c9  9_final.v
1a3adc2af8656c773d515d0c11f29c36fb22dda23768be6497060126bbe72683  9_final_SS.spef
1a3adc2af8656c773d515d0c11f29c36fb22dda23768be6497060126bbe72683  9_final_FF.spef
