# Rows 400 and up taken out, which takes the top sixth off the core
/^ROW ROW_4[0-9][0-9][ _]/d
