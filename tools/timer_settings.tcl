# Timer settings of the flat checks

# Time each input of a gate alone
# By default the layout tool adds a delay where it takes several inputs of a
# gate to switch together. Neither the Liberty tables nor the sign-off timer
# have that term: on the worst poff path of release 1.1 it added 36.7 ps to
# one gate, and 58 ps to the path.
set_joint_inputs 0
