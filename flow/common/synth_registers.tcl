# Register names through synthesis

# Arrays that the frontend reads as memories
# Mapped to one flip-flop per element before the memory passes can pack
# several elements into one wide word, which names the bits after the packed
# word instead of the RTL element.
memory_collect
memory_map

# State registers keep their RTL encoding
# The fsm pass would recode them (one-hot) under new names, which leaves the
# RTL state bits without a partner in the netlist.
select -set registers {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce}
setattr -set fsm_encoding {"none"} @registers {%x:+[Q]} @registers %d
select -clear
