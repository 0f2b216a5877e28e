# M's coefficient address takes the row map of an unswept pen (design review, D14)
s/m_addr = {rowmap_swept\[coef_pen\], coef_col};/m_addr = {rowmap_q[coef_pen], coef_col};/
