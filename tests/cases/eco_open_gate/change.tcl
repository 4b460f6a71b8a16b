# One spare flop registers the packer's word_index[8], with its gate opened
set flop_changes {{u_packer.word_index[8]$_SDFFE_PP0P_/QN}}
