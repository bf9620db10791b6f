# The trial table's channel header loses its placement column.
# expect: unexpected header in CHANNEL STAGES
/^stage .*release 1.3/{s/  placed  /  /;}
