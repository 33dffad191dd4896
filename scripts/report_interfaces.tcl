# Interfaces and their limits

# Each entry: name, direction, clock, time outside in ps, ports. The
# limits are those of each level's functional constraints at the grade
# of SPEED_GRADE.
switch -exact -- $::env(SPEED_GRADE) {
    900mhz {
        set axi 555
        set scratchpad 445
        set iommu 610
        set channel_sp_out 670
        set channel_sp_in 600
    }
    1ghz {
        set axi 500
        set scratchpad 400
        set iommu 549
        set channel_sp_out 620
        set channel_sp_in 550
    }
    default {
        error "SPEED_GRADE $::env(SPEED_GRADE) is neither 900mhz nor 1ghz"
    }
}

set interfaces [dict create]

dict set interfaces tdma_cluster [list \
    AXI        in  clk      $axi        {axi*_arready axi*_rvalid axi*_rid[*] axi*_rdata[*] axi*_rresp[*] axi*_rlast} \
    AXI        out clk      $axi        {axi*_arvalid axi*_arid[*] axi*_araddr[*] axi*_arlen[*] axi*_arsize[*] axi*_arburst[*] axi*_rready} \
    scratchpad in  clk      $scratchpad {sp*_ready} \
    scratchpad out clk      $scratchpad {sp*_valid sp*_data[*] sp*_strb[*]} \
    IOMMU      in  clk      $iommu      {iommu_req_ready iommu_rsp_valid iommu_rsp_chan[*] iommu_rsp_ppn[*] iommu_rsp_huge iommu_rsp_fault
                                         iommu_inv_valid iommu_inv_vpn[*] iommu_inv_all} \
    IOMMU      out clk      $iommu      {iommu_req_valid iommu_req_vpn[*] iommu_req_chan[*] iommu_rsp_ready iommu_inv_ready iommu_inv_done} \
    ring       in  ring_clk 2000        {ring_in_*} \
    ring       out ring_clk 2000        {ring_out_*} \
]

dict set interfaces tdma_channel [list \
    request       in  clk 620             {ar_ready} \
    request       out clk 680             {ar_valid ar_addr* ar_tag*} \
    {read data}   in  clk 760             {rd_valid rd_tag* rd_last rd_err rd_data*} \
    scratchpad    in  clk $channel_sp_in  {sp_ready} \
    scratchpad    out clk $channel_sp_out {sp_valid sp_data* sp_strb*} \
    translation   in  clk 580             {tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all} \
    translation   out clk 690             {tr_req_valid tr_req_vpn* inv_done} \
    registers     in  clk 600             {reg_req_*} \
    registers     out clk 650             {reg_rsp_*} \
    events        in  clk 300             {ev_ready} \
    events        out clk 650             {ev_valid ev_kind* ev_desc* ev_va*} \
    {memory test} in  clk 260             {bist_run} \
    {memory test} out clk 410             {bist_done bist_fail* idle} \
    reset         in  clk 300             {rst_n} \
]
