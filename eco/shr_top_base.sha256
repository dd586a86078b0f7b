# Written by make base-sums-top TOP_BASE_DIR=FOLDER from the top of the release run of 1.5 (commit fc96213)
4e937ebeb505036564671cc7cb3e9215f65a9c289585b30d4002b24d3afbb8b0  9_final.def
c7289bf4fb2a4f11f2bbee5018d067fd6b1db0638a44a0c5b49ec7db566ea265  9_final.v
455d5d231a36f8dd1039ed27812de5d707facecaf321739bef80f04d6ce54302  9_final_SS.spef
455d5d231a36f8dd1039ed27812de5d707facecaf321739bef80f04d6ce54302  9_final_FF.spef
