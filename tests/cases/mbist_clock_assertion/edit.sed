# Deliberate test bug: the settled check of the 256x32 wrapper claims no BIST write while BIST_EN is high
s/^\( *\)\$changed(macro_bist_en) |=> !macro_men && !macro_bist_men;/\1macro_bist_en |-> !macro_bist_wen;/
