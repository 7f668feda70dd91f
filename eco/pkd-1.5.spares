# Gates of the 1.5 patch on spare cells. Each line is a gate, its output net and its inputs. An input
# is a register (its Q), a net named by "define" (an existing net of that function of registers),
# "low" (the cluster's tie) or "target", the net of the base whose loads the last gate takes over.
define restarting = u_config.state[0] | u_config.state[1]

nand trigger_low A=smp_valid_west B=smp_trig_west
nor open_trigger A=trigger_low B=u_table.state[0]
mux closed_trigger S=restarting A0=open_trigger A1=low
mux step S=u_table.state[1] A0=target A1=closed_trigger
