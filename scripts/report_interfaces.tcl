# Interfaces and their limits

# Each entry: name, direction, clock, time outside in ps, ports. The
# limits are those of each level's functional constraints.
set interfaces [dict create]

dict set interfaces tdma_cluster {
    AXI        in  clk      555  {axi*_arready axi*_rvalid axi*_rid[*] axi*_rdata[*] axi*_rresp[*] axi*_rlast}
    AXI        out clk      555  {axi*_arvalid axi*_arid[*] axi*_araddr[*] axi*_arlen[*] axi*_arsize[*] axi*_arburst[*] axi*_rready}
    scratchpad in  clk      445  {sp*_ready}
    scratchpad out clk      445  {sp*_valid sp*_data[*] sp*_strb[*]}
    IOMMU      in  clk      610  {iommu_req_ready iommu_rsp_valid iommu_rsp_chan[*] iommu_rsp_ppn[*] iommu_rsp_huge iommu_rsp_fault
                                 iommu_inv_valid iommu_inv_vpn[*] iommu_inv_all}
    IOMMU      out clk      610  {iommu_req_valid iommu_req_vpn[*] iommu_req_chan[*] iommu_rsp_ready iommu_inv_ready iommu_inv_done}
    ring       in  ring_clk 2000 {ring_in_*}
    ring       out ring_clk 2000 {ring_out_*}
}

dict set interfaces tdma_channel {
    request     in  clk 200 {ar_ready}
    request     out clk 200 {ar_valid ar_addr* ar_tag*}
    {read data} in  clk 260 {rd_valid rd_tag* rd_last rd_err rd_data*}
    scratchpad  in  clk 525 {sp_ready}
    scratchpad  out clk 555 {sp_valid sp_data* sp_strb*}
    translation in  clk 200 {tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all}
    translation out clk 200 {tr_req_valid tr_req_vpn* inv_done}
    registers   in  clk 200 {reg_req_*}
    registers   out clk 200 {reg_rsp_*}
    events      in  clk 200 {ev_ready}
    events      out clk 200 {ev_valid ev_kind* ev_desc* ev_va*}
    {memory test} in  clk 200 {bist_run}
    {memory test} out clk 200 {bist_done bist_fail* idle}
    reset       in  clk 200 {rst_n}
}
