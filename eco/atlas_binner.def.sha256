# Release 1.2's final top, from make signoff run 7 at commit 84bedf7
5169880886812d922ccd5283cbe388c4b81acf401b57f9f1651368371ee79764  atlas_binner.def
