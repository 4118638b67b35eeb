# Stand-in settings of lta_top_kr4 with a narrow channel east of the partitions
set signal_layers M2-M7
set clock_layers M4-M7
set channel 5.0
set spine 46.0
