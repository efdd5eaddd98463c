# TIMER SETTINGS OF THE LAYOUT TOOL
# Inputs of one gate on one net are timed one by one, as the sign-off timer does. Timed
# as switching together they made the slice's views 6 to 14 ps more pessimistic at SS.
set_joint_inputs 0
