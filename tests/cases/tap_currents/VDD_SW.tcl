set ::so::sources [list [list "TopMetal2" [list "0" "0" "20000" "20000"]]]
