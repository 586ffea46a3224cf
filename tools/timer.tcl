# Timer settings of the layout tool

# Time each input of a gate alone, as sign-off's timer does
# With inputs timed as switching together, one gate took another arc in one instance than in its twin, although
# their timing windows were the same, which moved a few endpoints by up to 23 ps of setup and 4 ps of hold.
set_joint_inputs 0
