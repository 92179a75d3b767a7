# laypnr timer settings of the report sessions (the report_session rule)

# laypnr times the inputs of a gate that share one net as switching together
# (set_joint_inputs 1, its default). The sign-off timer takes each input on its
# own, and gates with tied inputs such as OA332x1 read some 20 ps slower late
# and faster early under the joint model, so the reports turn it off.
set_joint_inputs 0
