# band gamma loses its spare islands: every spare cell and tie net there is renamed
s/\bspare_gamma_/moved_gamma_/g
