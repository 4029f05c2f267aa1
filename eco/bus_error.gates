# Logic of release 1.4 in spare gates on release 1.3's routed netlist, read by
# scripts/metal_eco.py. Lines:
#   gate NAME TYPE INPUTS...      TYPE inv, buf, nand2, nor2, aoi21 (A1 A2 B) or xor2
#   flop NAME REGISTER D CLOCK    CLOCK is leaf:CLOCK_PORT or the register whose clock net it takes
#   rewire INSTANCE PIN SOURCE
# An input is a net of the routed netlist, a gate, a flop (its QN, the inverted state),
# tie0 or tie1 (a tie cell of the spare's own group).
# Names of the routed nets with their function (read = read_take, write = write_fire):
#   _036744_ write              _036724_ read
#   net338 axi reset released   net337 axi reset asserted
#   _044582_ write to CTRL      _044581_ write to IRQ_ENABLE
#   _044579_ write, awaddr[9:6] zero
#   _035169_ awaddr[11:10] and [5:4] zero                  _020385_ awaddr[3]
#   _044590_ no W1C of IRQ_STATUS with strobe 0            _020417_ wdata[3] low
#   _035255_ strobe 0           _044586_ IRQ_ENABLE kept, out of reset
#   net6251 araddr[6]           net1174 araddr[5:2] not 0xB net370 araddr[11:7] zero
#   _034677_ araddr at word 3   _033928_ araddr at word 4
#   _050303_ _044566_ _057215_ _057214_ _057211_ _054755_ _034821_
#            next state of bresp[1], rresp[1], rdata[0] to rdata[3] and irq in release 1.3

# WRITE RESPONSE
# SLVERR on every write that hits none of CTRL, STATUS, IRQ_STATUS and IRQ_ENABLE.
gate write_status_words_n  nand2 _035169_ _020385_
gate write_status_words    inv   write_status_words_n
gate write_other_words     nor2  _044582_ _044581_
gate write_ok_n            nand2 _036744_ write_other_words
gate write_error           aoi21 _044579_ write_status_words write_ok_n
gate bresp_next_n          nor2  _050303_ write_error
gate bresp_next            inv   bresp_next_n
rewire u_csr.axi_bresp\[1\]$_DFFE_PP_ D bresp_next

# REVISION READ
gate revision_low          nor2  net6251 net1174
gate revision_word_n       nand2 revision_low net370
gate revision_word         inv   revision_word_n
gate revision_read_n       nand2 _036724_ revision_word
gate revision_read         inv   revision_read_n
gate rresp_old_n           inv   _044566_
gate rresp_next            nor2  rresp_old_n revision_read
rewire u_csr.axi_rresp\[1\]$_DFFE_PP_ D rresp_next

# REVISION VALUE
# Each bit takes its value from a tie of its own, so that a later metal-only release sets
# REVISION by moving ties alone.
gate rdata0_revision_n     aoi21 revision_read tie1 _057215_
gate rdata0_next           inv   rdata0_revision_n
gate rdata1_revision_n     aoi21 revision_read tie0 _057214_
gate rdata1_next           inv   rdata1_revision_n
gate rdata2_revision_n     aoi21 revision_read tie0 _057211_
gate rdata2_next           inv   rdata2_revision_n
rewire u_csr.axi_rdata\[0\]$_DFFE_PP_ D rdata0_next
rewire u_csr.axi_rdata\[1\]$_DFFE_PP_ D rdata1_next
rewire u_csr.axi_rdata\[2\]$_DFFE_PP_ D rdata2_next

# BIT 3 READ
gate status_3              inv   irq_status_3
gate enable_3              inv   irq_enable_3
gate status_3_read_n       nand2 _034677_ status_3
gate enable_3_read_n       nand2 _033928_ enable_3
gate bit3_read             nand2 status_3_read_n enable_3_read_n
gate bit3_read_n           nand2 _036724_ bit3_read
gate rdata3_revision_n     aoi21 revision_read tie0 _054755_
gate rdata3_next           nand2 rdata3_revision_n bit3_read_n
rewire u_csr.axi_rdata\[3\]$_DFFE_PP_ D rdata3_next

# INTERRUPT
gate bus_error_irq         nor2  irq_status_3 irq_enable_3
gate irq_next_n            aoi21 bus_error_irq net338 _034821_
gate irq_next              inv   irq_next_n
rewire u_csr.irq$_DFF_P_ D irq_next

# IRQ_STATUS BUS_ERROR
# Set by every SLVERR that is loaded, read or write, and kept over a W1C at the same edge.
gate bus_error_clear       nor2  _044590_ _020417_
gate bus_error_hold        nor2  bus_error_clear net337
gate bus_error_keep_n      nand2 status_3 bus_error_hold
gate bus_error_event_n     aoi21 _036724_ rresp_next write_error
gate bus_error_next        nand2 bus_error_keep_n bus_error_event_n
flop irq_status_3 u_csr.irq_status_q\[3\]$_DFF_P_ bus_error_next leaf:axi_clk

# IRQ_ENABLE BUS_ERROR
gate enable_write_n        nand2 _044581_ _035255_
gate enable_set            nor2  enable_write_n _020417_
gate enable_next_n         aoi21 enable_3 _044586_ enable_set
gate enable_next           inv   enable_next_n
flop irq_enable_3 u_csr.irq_enable_q\[3\]$_DFFE_PP_ enable_next u_csr.irq_enable_q\[2\]$_DFFE_PP_
