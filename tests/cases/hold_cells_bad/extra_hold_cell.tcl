# Plants a buffer named hold99999 on rst_n, whose paths have no hold check
set planted [insert_buffer -net rst_n -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name hold99999 -net_name rst_n_planted]

# The tool numbers the name it is given, and the census must report the one name.
[[ord::get_db_block] findInst [get_full_name $planted]] rename hold99999
