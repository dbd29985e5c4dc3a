s/ out_valid / out_ready /
t
s/ out_ready / out_valid /
