# Stand-in settings of lta_top_kr4
set signal_layers M2-M7
set clock_layers M4-M7
set channel 11.88
set spine 46.0
